#!/bin/bash
# Scan shift flush of a level's chains
#
# Usage: scripts/scan_flush.sh LEVEL [DESIGN [PARTITION]]
# LEVEL is sort_network or placid_rip. DESIGN is the level's netlist (.v) or database (.odb), by default
# build/LEVEL/place.odb. At placid_rip, PARTITION is sort_network's, by default build/sort_network/place.odb.
# The chains' shift depths in clocks come from build/LEVEL/scan_chains.rpt, or from the file named by
# SCAN_CHAIN_REPORT.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
jobs=4

finish() {
  echo "scan_flush: $1"
  exit "$2"
}

case "$level" in
  placid_rip) chains=8 ;;
  sort_network) chains=4 ;;
  *) finish "FAIL, give the level: sort_network or placid_rip" 1 ;;
esac
design=$(realpath -m "${2:-$root/build/$level/place.odb}")
partition=$(realpath -m "${3:-$root/build/sort_network/place.odb}")
report=$(realpath -m "${SCAN_CHAIN_REPORT:-$root/build/$level/scan_chains.rpt}")
build="${SCAN_FLUSH_BUILD:-$root/build/own_checks/scan_flush/$level}"
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# Check the tools and inputs
for tool in verilator openroad python3 make; do
  command -v $tool > /dev/null || finish "FAIL, $tool is not installed" 1
done
[ -f "$design" ] || finish "FAIL, no design at $design" 1
if [ "$level" = placid_rip ]; then
  [ -f "$partition" ] || finish "FAIL, no sort_network design at $partition" 1
fi
if [ ! -f "$report" ]; then
  finish "FAIL, no chain report at $report: the chains of $level are not stitched yet" 1
fi

# Read the chain lengths
lengths=()
while read -r index length; do
  lengths[$index]=$length
done < <(sed -n 's/^chain \([0-9]*\) length [0-9]* shift \([0-9]*\) .*/\1 \2/p' "$report")
if [ ${#lengths[@]} -ne $chains ]; then
  finish "FAIL, $report lists ${#lengths[@]} chains, $level has $chains" 1
fi
echo "scan_flush: $level, shift depths in clocks from $report: ${lengths[*]}"

# Write a netlist from a database, without cells that have no signal pins and bond pads
netlist_of() {
  local source=$1 name=$2
  if [[ "$source" != *.odb ]]; then
    echo "$source"
    return
  fi
  cat > "$build/$name.tcl" <<'TCL'
read_db $::env(NETLIST_SOURCE)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals || [string match COVER* [$master getType]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_TARGET)
TCL
  NETLIST_SOURCE=$source NETLIST_TARGET="$build/$name.v" \
    openroad -no_init -no_splash -exit "$build/$name.tcl" > "$build/$name.log" 2>&1 || return 1
  echo "$build/$name.v"
}
echo "scan_flush: netlist of $design"
netlist=$(netlist_of "$design" "$level") || finish "FAIL, cannot write a netlist from $design" 1
sources=("$netlist")
if [ "$level" = placid_rip ]; then
  echo "scan_flush: netlist of $partition"
  partition_netlist=$(netlist_of "$partition" sort_network) || finish "FAIL, cannot write a netlist from $partition" 1
  sources=("$partition_netlist" "$netlist")
fi

# Check that scan is in the netlists and that the partition's chains are joined into the chip's
for file in "${sources[@]}"; do
  flops=$(grep -c "^ *sg13g2_sdfrbp_[12] " "$file")
  [ "$flops" -gt 0 ] || finish "FAIL, $file has no scan flops: scan is not inserted there yet" 1
  echo "scan_flush: $flops scan flops in $file"
done
if [ "$level" = placid_rip ]; then
  joined=$(python3 - "$netlist" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
instance = re.search(r"^ *sort_network +\S+ *\((.*?)\);", text, re.S | re.M)
print(len(re.findall(r"\.scan_in(\[\d+\])?\(", instance[1])) if instance else -1)
PY
)
  [ "$joined" -gt 0 ] || finish "FAIL, sort_network's scan_in is not connected in $netlist: its chains are not joined into the chip's yet" 1
fi

# Find the falling-edge scan flops, whose clock passes an odd number of inverters in shift mode.
# One that follows a rising-edge flop on a chain takes no shift clock of its own.
for file in "${sources[@]}"; do
  python3 - "$file" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cells = {}
drivers = {}
for match in re.finditer(r"^ *(sg13g2_\w+) +(\\\S+ |\S+) *\((.*?)\);", text, re.S | re.M):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[3]))
    cells[match[2].strip()] = (match[1], pins)
    for pin in ("X", "Y", "GCLK", "p2c"):
        if pin in pins:
            drivers[pins[pin]] = match[2].strip()
falling = []
for name, (master, pins) in cells.items():
    if not master.startswith("sg13g2_sdfrbp"):
        continue
    net, inversions = pins["CLK"], 0
    while net in drivers:
        kind, inputs = cells[drivers[net]]
        if kind.startswith("sg13g2_inv"):
            inversions += 1
        net = inputs.get("A", inputs.get("A1", inputs.get("CLK")))
        if kind.startswith("sg13g2_IOPad") or net is None:
            break
    if inversions % 2:
        falling.append(name)
print(f"scan_flush: {len(falling)} falling-edge scan flops in {sys.argv[1]}" + (": " + " ".join(falling[:8]) if falling else ""))
PY
done

# Model the cells from the kit's Liberty
python3 scripts/liberty_models.py --watch --output "$build/cells.v" \
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" | sed 's/^/scan_flush: /'
[ "${PIPESTATUS[0]}" -eq 0 ] || finish "FAIL, cannot model the cells" 1
srams=()
if [ "$level" = placid_rip ]; then
  srams=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  )
fi

# Build the bench
echo "scan_flush: building scan_flush_tb around $level"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$build/obj" --top-module scan_flush_tb -o scan_flush -GLEVEL="\"$level\"" -GCHAINS=$chains \
  --output-split 20000 -j $jobs -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -MAKEFLAGS OBJCACHE= \
  "$build/cells.v" "${srams[@]}" "${sources[@]}" tb/scan_flush_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 10 "%Error" "$build/build.log"
  finish "FAIL, the bench does not build (see $build/build.log)" 1
fi
echo "scan_flush: built in $(( $(date +%s) - start )) s"

# Shift from a random start
plusargs=()
for c in "${!lengths[@]}"; do
  plusargs+=("+length$c=${lengths[$c]}")
done
start=$(date +%s)
timeout 600 "$build/obj/scan_flush" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" \
  > "$build/run.log" 2>&1
status=$?
grep "^scan_flush:\|^SCAN_FLUSH" "$build/run.log"
echo "scan_flush: shifted in $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && finish "FAIL, the simulation ran past 600 s" 1
verdict=$(grep "^SCAN_FLUSH" "$build/run.log" | tail -1)
case "$verdict" in
  "SCAN_FLUSH PASS"*) finish "PASS, ${verdict#SCAN_FLUSH PASS: }" 0 ;;
  "SCAN_FLUSH FAIL"*) finish "FAIL, ${verdict#SCAN_FLUSH FAIL: }" 1 ;;
  *) tail -5 "$build/run.log"; finish "FAIL, the bench gave no verdict (exit $status)" 1 ;;
esac
