#!/usr/bin/env bash
# Power script on bad timer reports, each of which must fail
#
# Usage: scripts/power_bad.sh WORK_FOLDER RUN_FOLDER [POWER_ARGUMENTS...]
# RUN_FOLDER is the output of a finished power run. Each case takes its reports, replaces one of them and judges
# them again with --reuse, so no bench or timer runs.
set -u
cd "$(dirname "$0")/.."

work=${1:?usage: scripts/power_bad.sh WORK_FOLDER RUN_FOLDER [POWER_ARGUMENTS...]}
run=${2:?usage: scripts/power_bad.sh WORK_FOLDER RUN_FOLDER [POWER_ARGUMENTS...]}
shift 2
arguments=("$@")
cases=tests/cases/power
loads="workload one_lane idle"
status=0

# check that the finished run has every report that a case starts from
for load in $loads; do
  for file in activity.json design.json instances.json annotation.txt registers.txt structure.txt power.log; do
    if [ ! -f "$run/$load/$file" ]; then
      echo "power bad: no $run/$load/$file, run make power first"
      exit 1
    fi
  done
done

# link a case's reports to the run's, all but one file, which the case gives or leaves out
prepare() {
  local name=$1 target=$2 source=$3
  rm -rf "${work:?}/$name"
  for load in $loads; do
    mkdir -p "$work/$name/$load"
    for file in "$run/$load"/*; do
      ln -s "$(realpath "$file")" "$work/$name/$load/$(basename "$file")"
    done
    rm -f "$work/$name/$load/$target"
    if [ -n "$source" ]; then
      cp "$source" "$work/$name/$load/$target"
    fi
  done
}

# run one case: name, file replaced, case file or nothing, expected text in the output
expect_failure() {
  local name=$1 target=$2 source=$3 expected=$4
  echo "power bad: $name"
  prepare "$name" "$target" "$source"
  python3 scripts/power.py --reuse --out "$work/$name" "${arguments[@]}" > "$work/$name.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q -- "$expected" "$work/$name.log"; then
    echo "power bad: $name failed as it must: $(grep -m 1 -- "$expected" "$work/$name.log")"
  else
    echo "power bad: $name did not fail as expected (exit $code), see $work/$name.log"
    status=1
  fi
}

mkdir -p "$work" || exit 1

# the clock group is absent from the timer's design report
expect_failure no_clock_group design.json $cases/design_without_clock.json "has no Clock group with a total"

# the query found no root gate
expect_failure no_root_gate structure.txt $cases/structure_without_roots.txt "no root clock gate"

# the structure report stops inside its hold section
expect_failure cut_structure structure.txt $cases/structure_cut.txt "has no end of its hold section"

# the clk port's capacitance is not a number
expect_failure bad_port_line structure.txt $cases/structure_bad_port.txt "line 1 not parsed"

# a cell ahead of the root gates is not in the power report
expect_failure unknown_cell structure.txt $cases/structure_unknown_cell.txt "not in the power report"

# a register line has lost its clock gate
expect_failure cut_register_line registers.txt $cases/registers_cut_line.txt "registers.txt line 4 not parsed"

# the structure report is missing
expect_failure no_structure structure.txt "" "unreadable structure report"

if [ $status -eq 0 ]; then
  echo "power bad: every case failed as it must"
fi
exit $status
