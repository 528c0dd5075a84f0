#!/usr/bin/env bash
# Scan shift simulation on bad inputs, each of which must fail
#
# Usage: scripts/scan_shift_bad.sh WORK_FOLDER [LANE_NETLIST [TOP_NETLIST]]
set -u
cd "$(dirname "$0")/.."

work=${1:?usage: scripts/scan_shift_bad.sh WORK_FOLDER [LANE_NETLIST [TOP_NETLIST]]}
lane=${2:-build/lane/placed.v}
top=${3:-build/top/placed.v}
mkdir -p "$work" || exit 1
status=0

# run one check that must fail: name, expected text in the output, then the command
expect_failure() {
  local name=$1 expected=$2
  shift 2
  scripts/expect_failure.sh "scan shift bad: $name" "$work/$name.log" "$expected" "$@" || status=1
}

# a netlist that is not there
expect_failure missing_netlist "FAIL missing" env SCAN_OUT="$work/missing" scripts/scan_shift.sh lane "$work/none.v"

# a simulation that passes its time limit
expect_failure time_limit "passed its limit" env SCAN_OUT="$work/time_limit" SCAN_TIMEOUT=1 \
  scripts/scan_shift.sh lane "$lane"

# no simulator on the path
mkdir -p "$work/path"
ln -sf "$(command -v yosys)" "$work/path/yosys"
ln -sf "$(command -v python3)" "$work/path/python3"
expect_failure no_simulator "simulator exit" env PATH="$work/path:/usr/bin:/bin" SCAN_OUT="$work/no_simulator" \
  scripts/scan_shift.sh lane "$lane"

# the netlist cases: each edits a copy of the lane or top netlist, and the edit must take
cases=(tests/cases/scan_shift/*.pl)
[ -f "${cases[0]}" ] || { echo "scan shift bad: no cases in tests/cases/scan_shift"; exit 1; }
for file in "${cases[@]}"; do
  name=$(basename "$file" .pl)
  sed -n 's/^# breaks: /scan shift bad: '"$name"' breaks /p' "$file"
  level=$(sed -n 's/^# netlist: //p' "$file")
  case "$level" in
    lane) source=$lane; blocks=() ;;
    top) source=$top; blocks=("$lane") ;;
    *) echo "scan shift bad: $file names no netlist (lane or top)"; status=1; continue ;;
  esac
  if ! perl -0777 -p "$file" "$source" > "$work/$name.v"; then
    echo "scan shift bad: $file could not be applied to $source"
    status=1
    continue
  fi
  if cmp -s "$source" "$work/$name.v"; then
    echo "scan shift bad: $file did not change $source"
    status=1
    continue
  fi
  expect_failure "$name" "$(sed -n 's/^# expect: //p' "$file")" env SCAN_OUT="$work/$name" \
    scripts/scan_shift.sh "$level" "$work/$name.v" "${blocks[@]}"
done

if [ $status -eq 0 ]; then
  echo "scan shift bad: PASS, every bad input failed"
else
  echo "scan shift bad: FAIL"
fi
exit $status
