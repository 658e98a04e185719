#!/usr/bin/env bash
# Utilization report on a missing, an unreadable and a partition-less top, then on the real databases
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
top=${1:-$root/build/placid_rip/place.odb}
partition=${2:-$root/build/sort_network/place.odb}
work=$root/build/own_checks/tests/utilization
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$top" ] || [ ! -f "$partition" ]; then
  echo "no databases at $top and $partition: run make place first"
  echo "utilization: 0 passed, 1 failed"
  exit 1
fi

report() {
  echo "reporting $1"
  UTIL_TOP=$2 UTIL_PARTITION=$3 openroad -no_init -no_splash -exit "$root/scripts/utilization.tcl" > "$work/$1.log" 2>&1
  echo $? > "$work/$1.status"
}
echo "not a database" > "$work/text.odb"
report missing "$work/no_such.odb" "$partition"
report unreadable "$top" "$work/text.odb"
report partition_as_top "$partition" "$partition"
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
    failed=$((failed + 1))
  fi
}
expect missing "^utilization: FAIL, no database" 1
expect unreadable "^utilization: FAIL, cannot read" 1
expect partition_as_top "^utilization: FAIL, 0 sort_network instances" 1
expect real "^utilization: PASS," 0
echo "utilization: $passed passed, $failed failed"
[ $failed -eq 0 ]
