#!/bin/bash
# Flat timing of both levels in every mode and corner
#
# Usage: scripts/flat_timing.sh [TOP PARTITION [TOP_SPEF PARTITION_SPEF]]
# TOP and PARTITION are placid_rip's and sort_network's final netlists (.v) or databases (.odb), by default
# signoff's build/signoff/LEVEL/layout/final.v. TOP_SPEF and PARTITION_SPEF are folders with one SPEF a corner
# (CORNER*.spef), by default signoff's build/signoff/LEVEL/parasitics. FLAT_CLOCKS=ideal keeps the clocks ideal,
# for a database without a tree; such a run still fails. FLAT_CONSTRAINTS names another folder of constraints.
# FLAT_LINKS names a file of stitched scan links (flip-flop, launch and capture register a line), whose shift
# hold is then reported at every corner.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
top=$(realpath -m "${1:-$root/build/signoff/placid_rip/layout/final.v}")
partition=$(realpath -m "${2:-$root/build/signoff/sort_network/layout/final.v}")
top_spef=$(realpath -m "${3:-$root/build/signoff/placid_rip/parasitics}")
partition_spef=$(realpath -m "${4:-$root/build/signoff/sort_network/parasitics}")
build="${FLAT_TIMING_BUILD:-$root/build/own_checks/flat_timing}"
modes=(func shift)
corners=(slow typ fast)
jobs=3
clocks=${FLAT_CLOCKS:-propagated}
constraints=$(realpath -m "${FLAT_CONSTRAINTS:-$root/constraints}")
rm -rf "$build"
mkdir -p "$build"
cd "$root"

finish() {
  echo "flat_timing: $1"
  exit "$2"
}

# Check the tools and inputs
for tool in sta openroad; do
  command -v $tool > /dev/null || finish "FAIL, $tool is not installed" 1
done
for file in "$top" "$partition"; do
  [ -f "$file" ] || finish "FAIL, no netlist or database at $file" 1
done
if [ -n "${FLAT_LINKS:-}" ] && [ ! -f "$FLAT_LINKS" ]; then
  finish "FAIL, no links file at $FLAT_LINKS" 1
fi
for mode in "${modes[@]}"; do
  [ -f "$constraints/placid_rip_$mode.sdc" ] || finish "FAIL, no $constraints/placid_rip_$mode.sdc" 1
done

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
echo "flat_timing: placid_rip from $top"
top=$(netlist_of "$top" placid_rip) || finish "FAIL, cannot write a netlist from $top" 1
echo "flat_timing: sort_network from $partition"
partition=$(netlist_of "$partition" sort_network) || finish "FAIL, cannot write a netlist from $partition" 1

# Find each corner's SPEF of each level
missing=()
declare -A spef
for corner in "${corners[@]}"; do
  for level in placid_rip sort_network; do
    folder=$top_spef
    [ $level = sort_network ] && folder=$partition_spef
    mapfile -t found < <(ls "$folder"/"$corner"*.spef 2> /dev/null)
    if [ ${#found[@]} -eq 1 ]; then
      spef[$level,$corner]=${found[0]}
      echo "flat_timing: $level $corner parasitics from ${found[0]}"
    else
      spef[$level,$corner]=""
      missing+=("$level $corner SPEF (${#found[@]} files match $folder/$corner*.spef)")
    fi
  done
done

# Time every mode and corner, a session each
run_one() {
  local mode=$1 corner=$2
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$top FLAT_PARTITION=$partition \
    FLAT_CLOCKS=$clocks FLAT_CONSTRAINTS=$constraints \
    FLAT_TOP_SPEF=${spef[placid_rip,$corner]} FLAT_PARTITION_SPEF=${spef[sort_network,$corner]} \
    timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$build/${mode}_$corner.log" 2>&1
  echo "flat_timing: $mode $corner done (exit $?), log in $build/${mode}_$corner.log"
}
echo "flat_timing: timing ${modes[*]} at ${corners[*]} with $clocks clocks, $jobs sessions at a time"
start=$(date +%s)
running=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    run_one "$mode" "$corner" &
    running=$((running + 1))
    if [ $running -ge $jobs ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait
echo "flat_timing: timed in $(( $(date +%s) - start )) s"

# Gather the figures
misses=()
printf "flat_timing: %-6s %-5s %11s %11s %11s %11s %12s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    log="$build/${mode}_$corner.log"
    read -r _ _ _ _ _ _ _ unannotated < <(grep "^flat_timing: result $mode $corner spef_missing" "$log")
    read -r _ _ _ _ _ setup_wns setup_tns < <(grep "^flat_timing: result $mode $corner setup" "$log")
    read -r _ _ _ _ _ hold_wns hold_tns < <(grep "^flat_timing: result $mode $corner hold" "$log")
    if [ -z "${unannotated:-}" ] || [ -z "${setup_wns:-}" ] || [ -z "${hold_wns:-}" ]; then
      grep -m 5 -i "error" "$log"
      misses+=("$mode $corner gave no figures")
      continue
    fi
    printf "flat_timing: %-6s %-5s %11s %11s %11s %11s %12s\n" "$mode" "$corner" "$setup_wns" "$setup_tns" \
      "$hold_wns" "$hold_tns" "$unannotated"
    awk "BEGIN { exit !($setup_wns < 0) }" && misses+=("setup $setup_wns ns in $mode at $corner")
    awk "BEGIN { exit !($hold_wns < 0) }" && misses+=("hold $hold_wns ns in $mode at $corner")
    [ "$unannotated" -ne 0 ] && misses+=("$unannotated unannotated drivers in $mode at $corner")
    unset unannotated setup_wns hold_wns
  done
done
# Shift hold of the stitched links at each corner: launch and capture clock and hold of both hops
if [ -n "${FLAT_LINKS:-}" ]; then
  expected=$(grep -cv '^#' "$FLAT_LINKS")
  printf "flat_timing: %-5s %-28s %23s %23s\n" corner "stitched flip-flop" "hop 1 launch capture hold" \
    "hop 2 launch capture hold"
  for corner in "${corners[@]}"; do
    found=0
    while read -r _ _ _ _ _ flop l1 c1 h1 l2 c2 h2; do
      printf "flat_timing: %-5s %-28s %7s %7s %7s %7s %7s %7s\n" "$corner" "$flop" "$l1" "$c1" "$h1" "$l2" "$c2" "$h2"
      found=$((found + 1))
    done < <(grep "^flat_timing: result shift $corner link " "$build/shift_$corner.log")
    [ "$found" -eq "$expected" ] || misses+=("$found of $expected stitched links timed in shift at $corner")
  done
fi
misses+=("${missing[@]/#/missing }")
[ "$clocks" = ideal ] && misses+=("clocks kept ideal")

if [ ${#misses[@]} -gt 0 ]; then
  for miss in "${misses[@]}"; do
    echo "flat_timing: miss: $miss"
  done
  finish "FAIL, ${#misses[@]} misses over ${#modes[@]} modes and ${#corners[@]} corners" 1
fi
finish "PASS, no negative slack and every driver annotated in ${#modes[@]} modes at ${#corners[@]} corners" 0
