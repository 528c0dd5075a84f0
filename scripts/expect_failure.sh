#!/usr/bin/env bash
# Run a check on a bad input
#
# Usage: scripts/expect_failure.sh LABEL LOG PATTERN COMMAND [ARGUMENT ...]
# Passes only when COMMAND fails and its output, kept in LOG, has a line that matches PATTERN (grep -E). A
# case under tests/cases gives its PATTERN on the line "# expect: ".
set -u

label=$1
log=$2
pattern=$3
shift 3
echo "$label"
[ -n "$pattern" ] || { echo "$label: no expected message given"; exit 1; }
mkdir -p "$(dirname "$log")" || exit 1

# run the check, which must fail with the expected message
"$@" > "$log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -E -q -- "$pattern" "$log"; then
  echo "$label failed as it must: $(grep -E -m 1 -- "$pattern" "$log")"
  exit 0
fi
echo "$label did not fail as expected (exit $code), see $log"
exit 1
