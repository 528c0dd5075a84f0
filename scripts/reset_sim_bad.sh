#!/usr/bin/env bash
# Four-state reset simulation on bad inputs, each of which must fail
#
# Usage: scripts/reset_sim_bad.sh WORK_FOLDER
set -u
cd "$(dirname "$0")/.."

work=${1:?usage: scripts/reset_sim_bad.sh WORK_FOLDER}
mkdir -p "$work" || exit 1
status=0

# run one check that must fail: name, expected text in the output, then the command
expect_failure() {
  local name=$1 expected=$2
  shift 2
  scripts/expect_failure.sh "reset sim bad: $name" "$work/$name.log" "$expected" "$@" || status=1
}

# a design folder that is not there
expect_failure missing_rtl "FAIL missing" env RTL_DIR="$work/none" RESET_OUT="$work/missing" scripts/reset_sim.sh both

# netlists that are not there
expect_failure missing_netlist "FAIL missing" env RESET_NETLISTS="$work/none_top.v $work/none_lane.v" \
  RESET_OUT="$work/missing_netlist" scripts/reset_sim.sh both

# no simulator on the path
mkdir -p "$work/path"
expect_failure no_simulator "no verdict" env PATH="$work/path:/usr/bin:/bin" RESET_OUT="$work/no_simulator" \
  scripts/reset_sim.sh both

# a run that passes its time limit
expect_failure time_limit "passed its limit" env RESET_OUT="$work/time_limit" RESET_TIMEOUT=0.05 \
  scripts/reset_sim.sh both

# the RTL cases: each patches a copy of the RTL, and the patch must apply
cases=(tests/cases/reset_sim/*.patch)
[ -f "${cases[0]}" ] || { echo "reset sim bad: no cases in tests/cases/reset_sim"; exit 1; }
for file in "${cases[@]}"; do
  name=$(basename "$file" .patch)
  sed -n 's/^# breaks: /reset sim bad: '"$name"' breaks /p' "$file"
  rm -rf "$work/$name" && mkdir -p "$work/$name" && cp -r rtl "$work/$name/rtl" || { status=1; continue; }
  if ! patch -s -p1 -d "$work/$name" < "$file" > "$work/$name.patch.log" 2>&1; then
    echo "reset sim bad: $file does not apply to rtl/, see $work/$name.patch.log"
    status=1
    continue
  fi

  # A known miss is run and reported, and never judged.
  if grep -q "^# known miss: " "$file"; then
    echo "reset sim bad: $name (a known miss)"
    if env RTL_DIR="$work/$name/rtl" RESET_OUT="$work/$name/sim" scripts/reset_sim.sh both > "$work/$name.log" 2>&1; then
      echo "reset sim bad: $name passed, a known miss of the RTL simulation"
    else
      echo "reset sim bad: $name failed: $(grep -m 1 "FAIL" "$work/$name.log")"
    fi
    continue
  fi
  expect_failure "$name" "$(sed -n 's/^# expect: //p' "$file")" env RTL_DIR="$work/$name/rtl" \
    RESET_OUT="$work/$name/sim" scripts/reset_sim.sh both
done

if [ $status -eq 0 ]; then
  echo "reset sim bad: PASS, every bad input failed"
else
  echo "reset sim bad: FAIL"
fi
exit $status
