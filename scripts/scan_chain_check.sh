#!/bin/bash
# Scan chain file check by netlist simulation
#
# Usage: scripts/scan_chain_check.sh LEVEL CHAIN_FILE NETLIST [PARTITION_NETLIST]
# LEVEL is sort_network, placid_rip or placid_rip_eco. The chip levels also take sort_network's netlist.
# Results go to SCAN_CHAIN_CHECK_BUILD, by default build/own_checks/scan_chain_check/LEVEL. The bench depends
# only on the netlists and is kept by their hash in SCAN_CHAIN_CHECK_BENCH (by default the bench folder there),
# so checks of several chain files on the same netlists build it once.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
jobs=4
build_limit=1800
run_limit=600
read_limit=600

finish() {
  echo "scan_chain_check: $1"
  exit "$2"
}

case "$level" in
  sort_network) [ $# -eq 3 ] || finish "FAIL, sort_network takes CHAIN_FILE NETLIST" 1 ;;
  placid_rip | placid_rip_eco) [ $# -eq 4 ] || finish "FAIL, $level takes CHAIN_FILE NETLIST PARTITION_NETLIST" 1 ;;
  *) finish "FAIL, give the level: sort_network, placid_rip or placid_rip_eco" 1 ;;
esac
chains=$(realpath -m "$2")
netlist=$(realpath -m "$3")
partition=()
[ $# -eq 4 ] && partition=("$(realpath -m "$4")")
build=$(realpath -m "${SCAN_CHAIN_CHECK_BUILD:-$root/build/own_checks/scan_chain_check/$level}")
bench_root=$(realpath -m "${SCAN_CHAIN_CHECK_BENCH:-$build/bench}")
cd "$root"

# Check the tools and inputs
for tool in verilator python3 timeout make; do
  command -v $tool > /dev/null || finish "FAIL, $tool is not installed" 1
done
liberty=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
)
srams=()
if [ "$level" != sort_network ]; then
  srams=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  )
fi
for file in "$chains" "$netlist" "${partition[@]}" "${liberty[@]}" "${srams[@]}"; do
  [ -f "$file" ] || finish "FAIL, missing $file" 1
done
rm -rf "$build/run"
mkdir -p "$build/run" "$bench_root"

# Read the chain file and hold it to the netlists, then write the bench and the stimulus
echo "scan_chain_check: $level, $chains against $netlist ${partition[*]}"
start=$(date +%s)
partition_option=()
[ ${#partition[@]} -eq 1 ] && partition_option=(--partition "${partition[0]}")
timeout $read_limit python3 scripts/scan_chain_bench.py prepare --level "$level" --chains "$chains" \
  --netlist "$netlist" "${partition_option[@]}" --liberty "${liberty[@]}" --build "$build/run" \
  --bench "$bench_root" > "$build/run/prepare.log" 2>&1
status=$?
grep "^scan_chain_check:" "$build/run/prepare.log"
if [ $status -ne 0 ]; then
  grep -q "^scan_chain_check: FAIL" "$build/run/prepare.log" && exit 1
  [ $status -eq 124 ] && finish "FAIL, reading the chain file and netlists ran past $read_limit s" 1
  tail -5 "$build/run/prepare.log"
  finish "FAIL, the chain file reader stopped (see $build/run/prepare.log)" 1
fi
bench=$(tail -1 "$build/run/prepare.log")
[ -f "$bench/ports.json" ] || finish "FAIL, no bench written to $bench" 1
find "$bench_root" -mindepth 1 -maxdepth 1 ! -name "$(basename "$bench")" -exec rm -rf {} +
echo "scan_chain_check: file read and checked against the netlist in $(( $(date +%s) - start )) s"

# Model the cells from the kit's Liberty
if [ ! -x "$bench/obj/scan_chain" ]; then
  python3 scripts/liberty_models.py --output "$bench/cells.v" "${liberty[@]}" > "$bench/models.log" 2>&1 \
    || finish "FAIL, cannot model the cells (see $bench/models.log)" 1
  grep "cells written" "$bench/models.log" | sed 's/^/scan_chain_check: /'

  # Build the bench
  echo "scan_chain_check: building the bench in $bench"
  start=$(date +%s)
  rm -rf "$bench/obj"
  timeout $build_limit verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --Mdir "$bench/obj" --top-module scan_chain_tb -o scan_chain \
    --output-split 20000 -j $jobs -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -MAKEFLAGS OBJCACHE= \
    "$bench/cells.v" "${srams[@]}" "$bench"/netlist*.v "$bench/scan_chain_tb.sv" > "$bench/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    rm -f "$bench/obj/scan_chain"
    grep -m 10 "%Error" "$bench/build.log"
    [ $status -eq 124 ] && finish "FAIL, the bench build ran past $build_limit s" 1
    finish "FAIL, the bench does not build (see $bench/build.log)" 1
  fi
  echo "scan_chain_check: built in $(( $(date +%s) - start )) s"
else
  echo "scan_chain_check: bench of these netlists already built in $bench"
fi

# Shift every chain at once
periods=$(wc -l < "$build/run/stimulus.txt")
echo "scan_chain_check: shifting $periods periods of clk_core at 40 ns"
start=$(date +%s)
timeout $run_limit "$bench/obj/scan_chain" +verilator+rand+reset+2 +verilator+seed+7 \
  +stimulus="$build/run/stimulus.txt" +log="$build/run/samples.txt" +periods=$periods > "$build/run/run.log" 2>&1
status=$?
echo "scan_chain_check: simulated in $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && finish "FAIL, the simulation ran past $run_limit s" 1
[ $status -eq 0 ] || { tail -5 "$build/run/run.log"; finish "FAIL, the simulation stopped with exit $status" 1; }

# Compare every cell and every scan-out bit with the file
timeout $read_limit python3 scripts/scan_chain_bench.py judge --build "$build/run" --log "$build/run/samples.txt" \
  > "$build/run/judge.log" 2>&1
status=$?
cat "$build/run/judge.log"
verdict=$(grep "^scan_chain_check: \(PASS\|FAIL\)," "$build/run/judge.log" | tail -1)
case "$status:$verdict" in
  0:*PASS,*) exit 0 ;;
  *FAIL,*) exit 1 ;;
  *) finish "FAIL, the comparison gave no verdict (exit $status)" 1 ;;
esac
