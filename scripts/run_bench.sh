#!/usr/bin/env bash
# Build and run the top-level testbench
#
# Usage: scripts/run_bench.sh [verilator|simulator|both] [run ...]
# A run is a test name (workload, one_lane, ...) or "random:SEED". With no run named, all runs go.
# RTL_DIR names another folder of design sources (default rtl).
set -u
cd "$(dirname "$0")/.."

tool=${1:-verilator}
shift || true
period_ns=0.909
build=${BUILD_DIR:-build/tb}
threads=4

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload one_lane idle latency rates core_reset apb_reset refill evict residue errors random:1)
fi

# source list: package first, then the design, the macro models and the bench
rtl=${RTL_DIR:-rtl}
sources=($rtl/rsp_pkg.sv)
for file in $rtl/*.sv; do
  [ "$file" = $rtl/rsp_pkg.sv ] || sources+=("$file")
done
sources+=(models/*.v tb/rsp_ref_model.sv tb/rsp_tb_bus.sv tb/rsp_tb.sv)

plusargs_of() {
  case "$1" in
    random:*) echo "+test=random +seed=${1#random:}" ;;
    *) echo "+test=$1" ;;
  esac
}

status=0

run_verilator() {
  mkdir -p $build/verilator
  echo "building the bench in Verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rsp_tb \
      -j $threads -Mdir $build/verilator/obj "${sources[@]}" > $build/verilator/build.log 2>&1; then
    echo "build failed, see $build/verilator/build.log"
    tail -20 $build/verilator/build.log
    return 1
  fi
  for run in "${runs[@]}"; do
    log=$build/verilator/${run/:/_}.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2046
    timeout 300 $build/verilator/obj/Vrsp_tb $(plusargs_of "$run") +period_ns=$period_ns > "$log" 2>&1
    end=$(date +%s.%N)
    result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    [ -n "$result" ] || result="BENCH FAIL no verdict (crash or time-out)"
    [[ "$result" == "BENCH PASS" ]] || status=1
    printf "verilator %-12s %6.1f s  %s\n" "$run" "$(echo "$end - $start" | bc)" "$result"
    grep -E "^FIGURE" "$log" | sed 's/^/    /'
  done
}

run_simulator() {
  mkdir -p $build/simulator
  printf "%s\n" "${sources[@]}" > $build/simulator/files.f
  for run in "${runs[@]}"; do
    log=$build/simulator/${run/:/_}.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2046
    SIM_THREADS=$threads timeout 1800 tools/simulate.sh $build/simulator/files.f rsp_tb \
      $(plusargs_of "$run") +period_ns=$period_ns > "$log" 2>&1
    end=$(date +%s.%N)
    result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    [ -n "$result" ] || result="BENCH FAIL no verdict (crash or time-out)"
    [[ "$result" == "BENCH PASS" ]] || status=1
    printf "simulator %-12s %6.1f s  %s\n" "$run" "$(echo "$end - $start" | bc)" "$result"
  done
}

case "$tool" in
  verilator) run_verilator || status=1 ;;
  simulator) run_simulator ;;
  both) run_verilator || status=1; run_simulator ;;
  *) echo "unknown tool $tool"; exit 2 ;;
esac
exit $status
