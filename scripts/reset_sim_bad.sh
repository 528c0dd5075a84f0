#!/usr/bin/env bash
# Four-state reset simulation on bad inputs, each of which must fail
#
# Usage: scripts/reset_sim_bad.sh WORK_FOLDER
set -u
cd "$(dirname "$0")/.."

work=${1:?usage: scripts/reset_sim_bad.sh WORK_FOLDER}
mkdir -p "$work" || exit 1
status=0

# run one case: name, expected text in the output, then the command
expect_failure() {
  local name=$1 expected=$2
  shift 2
  echo "reset sim bad: $name"
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q -- "$expected" "$work/$name.log"; then
    echo "reset sim bad: $name failed as it must: $(grep -m 1 -- "$expected" "$work/$name.log")"
  else
    echo "reset sim bad: $name did not fail as expected (exit $code), see $work/$name.log"
    status=1
  fi
}

# copy the RTL with one line of one file changed, and check that the change took
change_rtl() {
  local name=$1 file=$2 change=$3
  rm -rf "$work/rtl_$name"
  cp -r rtl "$work/rtl_$name" || return 1
  sed -i -e "$change" "$work/rtl_$name/$file"
  if cmp -s "rtl/$file" "$work/rtl_$name/$file"; then
    echo "reset sim bad: the change to $file did not apply"
    status=1
    return 1
  fi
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

# the APB read data register without its reset
if change_rtl read_data rsp_apb_regs.sv "0,/^      apb_prdata <= '0;$/{/^      apb_prdata <= '0;$/d}"; then
  expect_failure read_data "apb_prdata unknown" env RTL_DIR="$work/rtl_read_data" RESET_OUT="$work/read_data" \
    scripts/reset_sim.sh both
fi

# the directory's valid bits kept through the core reset, so the unknown SRAM contents can hit
if change_rtl directory rsp_directory.sv "s/^      entry_valid <= '0;$/      entry_valid <= entry_valid;/"; then
  expect_failure directory "window reads since the last core reset, one for each" env RTL_DIR="$work/rtl_directory" \
    RESET_OUT="$work/directory" scripts/reset_sim.sh both
fi

# The ready register without its reset is not caught: the APB state starts unknown, and the case statement
# of the RTL takes its default branch, which clears the ready. This case reports and never fails.
if change_rtl ready rsp_apb_regs.sv "0,/^      apb_pready <= 1'b0;$/{/^      apb_pready <= 1'b0;$/d}"; then
  echo "reset sim bad: ready (a known miss)"
  if env RTL_DIR="$work/rtl_ready" RESET_OUT="$work/ready" scripts/reset_sim.sh both > "$work/ready.log" 2>&1; then
    echo "reset sim bad: ready passed, a known miss of the RTL simulation"
  else
    echo "reset sim bad: ready failed: $(grep -m 1 "FAIL" "$work/ready.log")"
  fi
fi

if [ $status -eq 0 ]; then
  echo "reset sim bad: PASS, every bad input failed"
else
  echo "reset sim bad: FAIL"
fi
exit $status
