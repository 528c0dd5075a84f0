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

# run one case: name, expected text in the output, then the command
expect_failure() {
  local name=$1 expected=$2
  shift 2
  echo "scan shift bad: $name"
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q -- "$expected" "$work/$name.log"; then
    echo "scan shift bad: $name failed as it must: $(grep -m 1 -- "$expected" "$work/$name.log")"
  else
    echo "scan shift bad: $name did not fail as expected (exit $code), see $work/$name.log"
    status=1
  fi
}

# make a changed copy of a netlist, and check that the change took
change_netlist() {
  local source=$1 target=$2 change=$3
  perl -0777 -pe "$change" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "scan shift bad: the change to $target did not apply"
    status=1
    return 1
  fi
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

# one flop's scan enable held low: the trace passes, the shift must not
if change_netlist "$lane" "$work/lane_enable_low.v" 's/(SDFH\w+\s+\S+\s+\((?:(?!\);).)*?\.SE\()[^)]*\)/${1}1'"'"'b0)/s'; then
  expect_failure enable_low "SCAN chain [0-9]* FAIL" env SCAN_OUT="$work/enable_low" \
    scripts/scan_shift.sh lane "$work/lane_enable_low.v"
fi

# one flop's scan input cut from its chain
if change_netlist "$lane" "$work/lane_link_broken.v" 's/(SDFH\w+\s+\S+\s+\((?:(?!\);).)*?\.SI\()[^)]*\)/${1}1'"'"'b0)/s'; then
  expect_failure link_broken "chain broken" env SCAN_OUT="$work/link_broken" \
    scripts/scan_shift.sh lane "$work/lane_link_broken.v"
fi

# two of a lane's chains crossed at the top
if change_netlist "$top" "$work/top_crossed.v" 's/(rsp_lane u_lane0 .*?\.scan_in\(\{)([^,]+),(\s*)([^,]+),/$1$4,$3$2,/s'; then
  expect_failure lanes_crossed "not on scan_out" env SCAN_OUT="$work/lanes_crossed" \
    scripts/scan_shift.sh top "$work/top_crossed.v" "$lane"
fi

if [ $status -eq 0 ]; then
  echo "scan shift bad: PASS, every bad input failed"
else
  echo "scan shift bad: FAIL"
fi
exit $status
