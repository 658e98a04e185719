#!/usr/bin/env bash
# Utilization check on bad databases and on levels moved to the band's edges, then on the real databases
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/utilization
top=${1:-$root/build/placid_rip/place.odb}
partition=${2:-$root/build/sort_network/place.odb}
work=${UTILIZATION_WORK:-$root/build/own_checks/tests/utilization}
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$top" ] || [ ! -f "$partition" ]; then
  echo "no databases at $top and $partition: run make place first"
  echo "utilization: 0 passed, 1 failed"
  exit 1
fi

# Change a copy of a placed database and keep the figure it reaches
change() {
  echo "changing a copy of $2: $3"
  SOURCE_DATABASE=$2 CHANGED_DATABASE=$work/$1.odb CHANGE=$3 \
    openroad -threads 1 -no_init -no_splash -exit "$cases/change_level.tcl" > "$work/$1.change.log" 2>&1 \
    || { tail -20 "$work/$1.change.log"; echo "utilization: 0 passed, 1 failed"; exit 1; }
  grep -E '^(moved|widened|added|routed|unplaced) ' "$work/$1.change.log"
  sed -n 's/.* now starts at \([0-9.]*%\)$/\1/p' "$work/$1.change.log" > "$work/$1.figure"
}
figure() {
  cat "$work/$1.figure"
}

# Levels at the band's edges, then outside it on either side
change top_low_edge "$top" "core 52.82"
change partition_high_edge "$partition" "core 53.18"
change top_below "$top" "core 52.70"
change top_above "$work/top_low_edge.odb" "cells sg13g2_antennanp 53.30"
change partition_below "$partition" "core 52.75"
change partition_above "$work/partition_high_edge.odb" "cells sg13g2_buf_16 53.25"

# Databases that are not placed
change routed "$work/partition_high_edge.odb" "wire"
change unplaced "$work/top_low_edge.odb" "unplace"
echo "not a database" > "$work/text.odb"

report() {
  echo "reporting $1"
  UTIL_TOP=$2 UTIL_PARTITION=$3 openroad -threads 1 -no_init -no_splash -exit "$root/scripts/utilization.tcl" \
    > "$work/$1.log" 2>&1
  echo $? > "$work/$1.status"
}
report missing "$work/no_such.odb" "$partition"
report unreadable "$top" "$work/text.odb"
report partition_as_top "$partition" "$partition"
report routed "$work/top_low_edge.odb" "$work/routed.odb"
report unplaced "$work/unplaced.odb" "$work/partition_high_edge.odb"
report top_below "$work/top_below.odb" "$work/partition_high_edge.odb"
report top_above "$work/top_above.odb" "$work/partition_high_edge.odb"
report partition_below "$work/top_low_edge.odb" "$work/partition_below.odb"
report partition_above "$work/top_low_edge.odb" "$work/partition_above.odb"
report edges "$work/top_low_edge.odb" "$work/partition_high_edge.odb"
report real "$top" "$partition"

passed=0
failed=0
expect() {
  local status
  status=$(cat "$work/$1.status")
  if grep -q "$2" "$work/$1.log" && [ "$status" -eq "$3" ]; then
    echo "$1: $(grep -m1 "$2" "$work/$1.log")"
    passed=$((passed + 1))
  else
    echo "missed: $1 exited $status without $2"
    grep -m1 "^utilization: " "$work/$1.log"
    failed=$((failed + 1))
  fi
}
expect missing "^utilization: FAIL, no database" 1
expect unreadable "^utilization: FAIL, cannot read" 1
expect partition_as_top "^utilization: FAIL, 0 sort_network instances" 1
expect routed "^utilization: FAIL, sort_network in .* is routed" 1
expect unplaced "^utilization: FAIL, placid_rip in .* has 1 of [0-9]* cells unplaced" 1
expect top_below "^utilization: FAIL, placid_rip $(figure top_below) starting at placement, outside 53.0 +/- 0.2%" 1
expect top_above "^utilization: FAIL, placid_rip $(figure top_above) starting at placement, outside 53.0 +/- 0.2%" 1
expect partition_below "^utilization: FAIL, sort_network $(figure partition_below) starting at placement, outside" 1
expect partition_above "^utilization: FAIL, sort_network $(figure partition_above) starting at placement, outside" 1
expect edges "^utilization: PASS, placid_rip $(figure top_low_edge) and sort_network $(figure partition_high_edge) starting at placement, within 53.0 +/- 0.2%" 0
expect real "^utilization: PASS, .* within 53.0 +/- 0.2%" 0
echo "utilization: $passed passed, $failed failed"
[ $failed -eq 0 ]
