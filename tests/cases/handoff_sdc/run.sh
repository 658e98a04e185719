#!/usr/bin/env bash
# Hand-off constraints of the project's SDC files, then of edited copies that must fail
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(realpath -m "${HANDOFF_SDC_WORK:-$root/build/own_checks/tests/handoff_sdc}")
script=$root/scripts/handoff_sdc.py
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run one case and compare its verdict with the expected one
run_case() {
  local name=$1 expected=$2
  shift 2
  if python3 "$script" "$@" --header "test" > "$work/$name.log" 2>&1; then
    verdict=pass
  else
    verdict=fail
  fi
  if [ "$verdict" = "$expected" ]; then
    echo "handoff_sdc case $name: $verdict as expected"
    passed=$((passed + 1))
  else
    echo "handoff_sdc case $name: $verdict, expected $expected"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Write each project file for a routed database, and check that nothing of the flow is left in it
for design in placid_rip sort_network; do
  for mode in func shift; do
    pin=()
    [ $design = sort_network ] && pin=(--reference-pin "clk_core=u_slot/CLK")
    run_case "${design}_$mode" pass "$root/constraints/${design}_$mode.sdc" "$work/${design}_$mode.sdc" "${pin[@]}"
    if grep -q "clock_tree_built\|::env\|at_mean_arrival\|/sdc.tcl" "$work/${design}_$mode.sdc" 2> /dev/null; then
      echo "handoff_sdc case ${design}_$mode: the written file still depends on the flow"
      failed=$((failed + 1))
    fi
  done
done

# Take the condition out of a copy, leave the reference pin out, name an unused clock, keep a flow variable
sed '/clock_tree_built/,/^}/c\set_propagated_clock [all_clocks]' "$root/constraints/placid_rip_func.sdc" > "$work/no_block.sdc"
run_case no_condition fail "$work/no_block.sdc" "$work/out_no_block.sdc"
run_case no_reference_pin fail "$root/constraints/sort_network_func.sdc" "$work/out_no_pin.sdc"
run_case unused_reference_pin fail "$root/constraints/placid_rip_func.sdc" "$work/out_unused.sdc" \
  --reference-pin "clk_core=u_slot/CLK"
{ cat "$root/constraints/placid_rip_func.sdc"; echo 'set_load $::env(PAD_LOAD) [all_outputs]'; } > "$work/flow_variable.sdc"
run_case flow_variable fail "$work/flow_variable.sdc" "$work/out_flow_variable.sdc"
run_case missing_file fail "$work/none.sdc" "$work/out_none.sdc"

echo "handoff_sdc: $passed passed, $failed failed"
[ $failed -eq 0 ]
