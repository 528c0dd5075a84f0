#!/usr/bin/env bash
# Scan shift simulation of a placed or routed netlist
#
# Usage: scripts/scan_shift.sh lane [NETLIST]
#        scripts/scan_shift.sh top [NETLIST [LANE_NETLIST]]
# NETLIST defaults to build/LEVEL/placed.v and LANE_NETLIST to build/lane/placed.v. SCAN_LIBS names the
# Liberty files whose functions model the cells (default: the platform's slow-corner files), SCAN_OUT the
# work folder (default build/sims/LEVEL), SCAN_TIMEOUT the simulation's limit in seconds (default 1800)
# and SCAN_SEED the pattern's seed (default 1).
set -u
cd "$(dirname "$0")/.."

level=${1:-}
case "$level" in
  lane) top=rsp_lane; netlist=${2:-build/lane/placed.v}; blocks=() ;;
  top) top=rsp_top; netlist=${2:-build/top/placed.v}; blocks=("${3:-build/lane/placed.v}") ;;
  *) echo "usage: scripts/scan_shift.sh lane|top [NETLIST [LANE_NETLIST]]"; exit 2 ;;
esac
out=${SCAN_OUT:-build/sims/$level}
timeout_s=${SCAN_TIMEOUT:-1800}
seed=${SCAN_SEED:-1}
platform_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=${SCAN_LIBS:-$(ls $platform_lib/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_SS_nldm_*.lib* 2>/dev/null)}
models=(models/ICGx1_ASAP7_75t_R.v models/fakeram7_256x34.v models/fakeram7_64x256.v models/fakeram_256x64.v
  models/fakeregfile_64x64.v)
start=$(date +%s)

fail() {
  echo "scan shift $level: FAIL $*"
  exit 1
}

# check the inputs
for file in "$netlist" "${blocks[@]}" "${models[@]}" tb/rsp_scan_shift_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
[ -n "$libs" ] || fail "no Liberty files in $platform_lib"
for lib in $libs; do
  [ -f "$lib" ] || fail "missing Liberty $lib"
done
mkdir -p "$out" || fail "cannot make $out"
echo "scan shift $level: netlist $netlist${blocks[*]:+, blocks ${blocks[*]}}, work folder $out"

# model the cells from their Liberty functions
echo "scan shift $level: cell models from $(echo $libs | wc -w) Liberty files"
script=""
for lib in $libs; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "$script write_verilog -noattr $out/liberty_cells.v" > "$out/liberty_cells.log" 2>&1 \
  || { tail -5 "$out/liberty_cells.log"; fail "Liberty read failed, see $out/liberty_cells.log"; }

# trace the chains in the netlist
python3 scripts/scan_shift_trace.py --netlist "$netlist" --top $top ${blocks[@]:+--blocks "${blocks[@]}"} \
  --liberty-cells "$out/liberty_cells.v" --models "${models[@]}" --liberty $libs --cells-out "$out/cells.v" \
  --setup "$out/scan_setup.sv" --table "$out/chains.txt" || fail "chain trace"
chains=$(($(wc -l < "$out/chains.txt") - 1))

# shift through every chain
printf "%s\n" "$out/cells.v" "${models[@]}" "${blocks[@]}" "$netlist" "$out/scan_setup.sv" \
  tb/rsp_scan_shift_tb.sv > "$out/files.f"
echo "scan shift $level: simulating $chains chains, time limit $timeout_s s"
timeout "$timeout_s" tools/simulate.sh "$out/files.f" rsp_scan_shift_tb +seed=$seed > "$out/shift.log" 2>&1 &
simulation=$!
shown=0
while kill -0 $simulation 2> /dev/null; do
  sleep 2
  lines=$(grep -c "^scan shift:" "$out/shift.log")
  if [ "$lines" -gt "$shown" ]; then
    grep "^scan shift:" "$out/shift.log" | tail -n +$((shown + 1)) | sed "s/^/  /"
    shown=$lines
  fi
done
wait $simulation
status=$?
[ $status -ne 124 ] || fail "simulation passed its limit of $timeout_s s, see $out/shift.log"

# read the verdicts
grep "^SCAN" "$out/shift.log" | sed "s/^/  /"
passed=$(grep -c "^SCAN chain [0-9]* PASS " "$out/shift.log")
failed=$(grep -c "^SCAN chain [0-9]* FAIL " "$out/shift.log")
elapsed=$(($(date +%s) - start))
if [ $status -ne 0 ]; then
  tail -n 20 "$out/shift.log" | sed "s/^/  /"
  fail "simulator exit $status, see $out/shift.log"
fi
grep -q "^SCAN PASS $chains chains$" "$out/shift.log" || fail "$failed of $chains chains failed, $passed passed, see $out/shift.log"
[ "$passed" -eq "$chains" ] || fail "$passed chain verdicts for $chains chains, see $out/shift.log"
echo "scan shift $level: PASS, $chains chains of $(awk 'NR > 1 { sum += $2 } END { print sum }' "$out/chains.txt") flops in $elapsed s"
