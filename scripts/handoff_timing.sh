#!/usr/bin/env bash
# Hand-off timing of one level in every mode and corner

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
design=$2
signoff=$3
out=$4
views=${5:-}
constraints=${HANDOFF_CONSTRAINTS:-$root/constraints}
netlist=${HANDOFF_TIMING_NETLIST:-$signoff/layout/final.v}
jobs=${HANDOFF_JOBS:-4}
modes=(func shift)
corners=(slow typ fast)
mkdir -p "$out/logs"

finish() {
  echo "handoff timing $level: $1"
  exit "$2"
}

# Check tool and inputs
command -v sta > /dev/null || finish "FAIL, sta is not installed" 1
[ -n "${HANDOFF_HEADER:-}" ] || finish "FAIL, no HANDOFF_HEADER for the reports" 1
missing=()
[ -f "$netlist" ] || missing+=("$netlist")
for mode in "${modes[@]}"; do
  [ -f "$constraints/${design}_$mode.sdc" ] || missing+=("$constraints/${design}_$mode.sdc")
done
declare -A spef
for corner in "${corners[@]}"; do
  mapfile -t found < <(ls "$signoff"/parasitics/"$corner"_*.spef 2> /dev/null)
  if [ ${#found[@]} -eq 1 ]; then
    spef[$corner]=${found[0]}
  else
    missing+=("one $corner SPEF (${#found[@]} files match $signoff/parasitics/${corner}_*.spef)")
  fi
  if [ -n "$views" ] && [ ! -f "$views/sort_network_$corner.lib" ]; then
    missing+=("$views/sort_network_$corner.lib")
  fi
done
if [ ${#missing[@]} -gt 0 ]; then
  for file in "${missing[@]}"; do
    echo "handoff timing $level: missing $file"
  done
  finish "FAIL, ${#missing[@]} inputs missing" 1
fi

# Time each mode and corner
run_one() {
  local mode=$1 corner=$2 log=$out/logs/timing_$1_$2.log
  rm -f "$out/timing_${mode}_$corner.rpt"
  HANDOFF_LEVEL=$level HANDOFF_DESIGN=$design HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
    HANDOFF_NETLIST=$netlist HANDOFF_SPEF=${spef[$corner]} \
    HANDOFF_SDC=$constraints/${design}_$mode.sdc \
    HANDOFF_PARTITION_LIB=${views:+$views/sort_network_$corner.lib} \
    HANDOFF_REPORT=$out/timing_${mode}_$corner.rpt \
    timeout 1800 sta -no_init -no_splash -exit "$root/scripts/handoff_timing.tcl" > "$log" 2>&1
  local status=$?
  echo $status > "$out/logs/timing_${mode}_$corner.status"
  echo "handoff timing $level: $mode $corner exit $status,$(grep -o " \(setup\|hold\) WNS .*" "$log" | tr '\n' ',' | sed 's/,$//')"
}
echo "handoff timing $level: ${modes[*]} at ${corners[*]}, $jobs sessions at a time"
start=$(date +%s)
running=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    run_one "$mode" "$corner" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Check every session's report
failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    status=$(cat "$out/logs/timing_${mode}_$corner.status" 2> /dev/null || echo none)
    if [ "$status" != 0 ] || [ "$(tail -1 "$out/timing_${mode}_$corner.rpt" 2> /dev/null)" != "End of report" ]; then
      echo "handoff timing $level: no complete report of $mode at $corner, exit $status"
      grep -m 5 -i "error" "$out/logs/timing_${mode}_$corner.log"
      failed=$((failed + 1))
    fi
  done
done
[ $failed -eq 0 ] || finish "FAIL, $failed of ${#modes[@]} modes by ${#corners[@]} corners gave no report" 1
finish "wrote ${#modes[@]} modes by ${#corners[@]} corners in $(( $(date +%s) - start )) s" 0
