#!/usr/bin/env bash
# Flat timing under constraints that no path meets, and with a netlist missing
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
top=${1:-$root/build/placid_rip/place.odb}
partition=${2:-$root/build/sort_network/place.odb}
work=$root/build/own_checks/tests/flat_timing
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$top" ] || [ ! -f "$partition" ]; then
  echo "no databases at $top and $partition: run make place first"
  echo "flat_timing: 0 passed, 1 failed"
  exit 1
fi

echo "timing $top with tests/cases/flat_timing/placid_rip_*.sdc and a stitched link of cells that do not exist"
printf '# flip-flop launch capture\nu_no_such_flop u_no_such_launch u_no_such_capture\n' > "$work/links.txt"
FLAT_TIMING_BUILD=$work/margin FLAT_CONSTRAINTS=$root/tests/cases/flat_timing FLAT_LINKS=$work/links.txt \
  "$root/scripts/flat_timing.sh" "$top" "$partition" "${3:-$work/no_spef}" "${4:-$work/no_spef}" > "$work/margin.log" 2>&1
margin_status=$?
echo "timing without the partition's netlist"
FLAT_TIMING_BUILD=$work/missing "$root/scripts/flat_timing.sh" "$top" "$work/no_such_netlist.v" \
  > "$work/missing.log" 2>&1
missing_status=$?

passed=0
failed=0
expect() {
  if grep -q "$2" "$work/$1.log"; then
    echo "caught: $(grep -m1 "$2" "$work/$1.log")"
    passed=$((passed + 1))
  else
    echo "missed: $2"
    failed=$((failed + 1))
  fi
}
expect margin "miss: setup -[0-9.]* ns in func at slow"
expect margin "miss: hold -[0-9.]* ns in func at fast"
expect margin "miss: setup -[0-9.]* ns in shift at slow"
expect margin "miss: 0 of 1 stitched links timed in shift at fast"
expect margin "^flat_timing: FAIL"
expect missing "^flat_timing: FAIL, no netlist or database at .*no_such_netlist.v"
for status in $margin_status $missing_status; do
  if [ "$status" -ne 0 ]; then
    passed=$((passed + 1))
  else
    echo "missed: a run passed"
    failed=$((failed + 1))
  fi
done
echo "flat_timing: $passed passed, $failed failed"
[ $failed -eq 0 ]
