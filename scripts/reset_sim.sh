#!/usr/bin/env bash
# Four-state reset simulation of the top's RTL
#
# Usage: scripts/reset_sim.sh [test ...]
# Tests: both, core_first, apb_first, core_reset, apb_reset (default all). RTL_DIR names another folder of
# design sources (default rtl), RESET_OUT the work folder (default build/sims/reset) and RESET_TIMEOUT
# each run's limit in seconds (default 600). RESET_NETLISTS="TOP_NETLIST LANE_NETLIST" runs the netlists
# instead of the RTL, with cell models from the Liberty (SCAN_LIBS, as in scripts/scan_shift.sh).
set -u
cd "$(dirname "$0")/.."

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(both core_first apb_first core_reset apb_reset)
fi
rtl=${RTL_DIR:-rtl}
out=${RESET_OUT:-build/sims/reset}
timeout_s=${RESET_TIMEOUT:-600}

# SRAMs of the plan: three in the top and five in each of four lanes
srams=23

fail() {
  echo "reset sim: FAIL $*"
  exit 1
}

[ -f tb/rsp_reset_x_tb.sv ] || fail "missing tb/rsp_reset_x_tb.sv"
mkdir -p "$out" || fail "cannot make $out"
netlists=(${RESET_NETLISTS:-})
if [ ${#netlists[@]} -eq 0 ]; then

  # source list: package first, then the design, the SRAM and clock gate models and the bench
  [ -f "$rtl/rsp_pkg.sv" ] || fail "missing $rtl/rsp_pkg.sv"
  [ -f "$rtl/rsp_top.sv" ] || fail "missing $rtl/rsp_top.sv"
  {
    echo "$rtl/rsp_pkg.sv"
    for file in "$rtl"/*.sv; do
      [ "$file" = "$rtl/rsp_pkg.sv" ] || echo "$file"
    done
    ls models/*.v
    echo tb/rsp_reset_x_tb.sv
  } > "$out/files.f" || fail "no models"
  echo "reset sim: $(wc -l < "$out/files.f") sources from $rtl, models/ and tb/, work folder $out"
else

  # netlists: cell models from the Liberty, then the SRAM and clock gate models, the lane, the top, the bench
  [ ${#netlists[@]} -eq 2 ] || fail "RESET_NETLISTS names ${#netlists[@]} files, not a top and a lane netlist"
  for file in "${netlists[@]}"; do
    [ -f "$file" ] || fail "missing $file"
  done
  platform_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  libs=${SCAN_LIBS:-$(ls $platform_lib/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_SS_nldm_*.lib* 2>/dev/null)}
  [ -n "$libs" ] || fail "no Liberty files in $platform_lib"
  script=""
  for lib in $libs; do
    script+="read_liberty -ignore_miss_func $lib; "
  done
  echo "reset sim: cell models from $(echo $libs | wc -w) Liberty files for ${netlists[*]}"
  yosys -q -p "$script write_verilog -noattr $out/liberty_cells.v" > "$out/liberty_cells.log" 2>&1 \
    || fail "Liberty read failed, see $out/liberty_cells.log"
  python3 scripts/scan_shift_trace.py --netlist "${netlists[0]}" --top rsp_top --blocks "${netlists[1]}" \
    --liberty-cells "$out/liberty_cells.v" --models models/*.v --liberty $libs --cells-out "$out/cells.v" --cells-only \
    || fail "netlist read"
  printf "%s\n" "$out/cells.v" models/*.v "${netlists[1]}" "${netlists[0]}" tb/rsp_reset_x_tb.sv > "$out/files.f"
fi

status=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  start=$(date +%s.%N)
  echo "reset sim: test $test"

  # every SRAM starts unknown
  timeout "$timeout_s" tools/simulate.sh "$out/files.f" rsp_reset_x_tb +test=$test +sram_start_x > "$log" 2>&1 &
  simulation=$!
  shown=0
  while kill -0 $simulation 2> /dev/null; do
    sleep 1
    lines=$(grep -c "^reset x:" "$log")
    if [ "$lines" -gt "$shown" ]; then
      grep "^reset x:" "$log" | tail -n +$((shown + 1)) | sed "s/^/  /"
      shown=$lines
    fi
  done
  wait $simulation
  code=$?
  lines=$(grep -c "^reset x:" "$log")
  [ "$lines" -le "$shown" ] || grep "^reset x:" "$log" | tail -n +$((shown + 1)) | sed "s/^/  /"
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)

  # read the verdict
  unknown_start=$(grep -c "^sram start: .* holds unknowns" "$log")
  verdict=$(grep -E "^RESET (PASS|FAIL)" "$log" | tail -1)
  if [ $code -eq 124 ]; then
    verdict="FAIL: passed its limit of $timeout_s s"
  elif [ -z "$verdict" ]; then
    verdict="FAIL: no verdict (exit $code)"
    tail -20 "$log" | sed "s/^/  /"
  elif [ "$verdict" != "RESET PASS test=$test" ] || [ $code -ne 0 ]; then
    verdict="FAIL: $verdict, exit $code"
  elif [ "$unknown_start" -ne $srams ]; then
    verdict="FAIL: $unknown_start SRAMs started unknown, $srams expected"
  else
    verdict="PASS, $unknown_start SRAMs started unknown"
  fi
  [[ "$verdict" == PASS* ]] || status=1
  printf "reset sim: %-10s %6.1f s  %s\n" "$test" "$elapsed" "$verdict"
done

if [ $status -eq 0 ]; then
  echo "reset sim: PASS, ${#tests[@]} tests"
else
  echo "reset sim: FAIL, see $out"
fi
exit $status
