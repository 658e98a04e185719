#!/usr/bin/env bash
# Floorplan check on a deliberately broken top and on partitions placed outside the utilization band
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
good=${1:-$root/build/placid_rip/place.odb}
partition=${2:-$root/build/sort_network/place.odb}
work=${CHECK_FLOORPLAN_WORK:-$root/build/tests/check_floorplan}
mkdir -p "$work"

if [ ! -f "$good" ] || [ ! -f "$partition" ]; then
  echo "no placed databases at $good and $partition: run make place first"
  echo "check_floorplan: 0 passed, 1 failed"
  exit 1
fi

# Keep the flow's logs in the work folder, with the top's floorplan report beside them
flow=$work/flow
mkdir -p "$flow/placid_rip"
if [ -f "$(dirname "$good")/floorplan.rpt" ]; then
  cp "$(dirname "$good")/floorplan.rpt" "$flow/placid_rip/"
fi

echo "breaking a copy of $good"
GOOD_DATABASE=$good BROKEN_DATABASE=$work/broken.odb \
  openroad -threads 1 -exit -no_init -no_splash "$root/tests/cases/check_floorplan/break_floorplan.tcl" \
  > "$work/break.log" 2>&1 || { tail -20 "$work/break.log"; exit 1; }
grep -v '^\[INFO' "$work/break.log" | grep -E '^(turned|swapped|moved|opened)'

echo "checking the broken top, with the routing layer limit raised"
make --no-print-directory -f "$root/flow/Makefile.inc" check-floorplan-placid_rip BUILD_DIR="$flow" \
  CHECK_DATABASE="$work/broken.odb" SCAN_PARTITION_DB="$partition" MAX_ROUTING_LAYER=TopMetal1 \
  > "$work/check.log" 2>&1
status=$?

# Partitions moved outside the band and to its lower edge by their core's east edge
for shift in below:52.60 above:53.40 edge:52.85; do
  name=partition_${shift%%:*}
  echo "moving a copy of $partition to ${shift#*:}%"
  SOURCE_DATABASE=$partition CHANGED_DATABASE=$work/$name.odb CHANGE="core ${shift#*:}" \
    openroad -threads 1 -no_init -no_splash -exit "$root/tests/cases/utilization/change_level.tcl" \
    > "$work/$name.change.log" 2>&1 || { tail -20 "$work/$name.change.log"; exit 1; }
  grep -E '^(moved|widened) ' "$work/$name.change.log"
  echo "checking $name"
  make --no-print-directory -f "$root/flow/Makefile.inc" check-floorplan-sort_network BUILD_DIR="$flow" \
    CHECK_DATABASE="$work/$name.odb" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
done

passed=0
failed=0
expect() {
  if grep -q "^FAIL placid_rip $1" "$work/check.log"; then
    echo "caught: $(grep -m1 "^FAIL placid_rip $1" "$work/check.log")"
    passed=$((passed + 1))
  else
    echo "missed: $1"
    failed=$((failed + 1))
  fi
}
expect "orientation/u_edge_bin_2"
expect "channel/u_edge_bin_2"
expect "pads/north"
expect "halo/u_line_buffer_0"
expect "scan_chain_"
expect "scan_chain_5: .*not gated by the scan enable"
expect "routing_layer"
expect "scan_flops: .* 0 kept off the chains with scan enable tied low, 1 flops without scan"
if [ $status -eq 0 ]; then
  echo "missed: the check passed the broken top"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

# Utilization of the moved partitions: outside the band fails the check, the edge passes
partition_expect() {
  local line
  line=$(grep -m1 "^$2 sort_network utilization: $3" "$work/$1.log")
  if [ -n "$line" ] && { [ "$2" = PASS ] || [ "$(cat "$work/$1.status")" -ne 0 ]; }; then
    echo "$1: $line"
    passed=$((passed + 1))
  else
    echo "missed: $1 exited $(cat "$work/$1.status") without $2 sort_network utilization: $3"
    failed=$((failed + 1))
  fi
}
partition_expect partition_below FAIL "52.60% of the core"
partition_expect partition_above FAIL "53.40% of the core"
partition_expect partition_edge PASS "52.85% of the core"
echo "check_floorplan: $passed passed, $failed failed"
[ $failed -eq 0 ]
