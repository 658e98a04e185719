#!/usr/bin/env bash
# Scan chain check on the placed partition's chain file and on broken copies of it
#
# Usage: tests/cases/scan_chain_check/run.sh [--top] [DATABASE]
# DATABASE is the partition's placed database, by default build/sort_network/place.odb. The good chain file comes
# from scripts/scan_chains.tcl, or from SCAN_CHAIN_CHECK_GOOD if that names one. --top also holds a chain file of
# the final top (build/placid_rip/scan_chains.txt) with two scan-out pads exchanged to the final netlists.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/scan_chain_check
build=${BUILD_DIR:-$root/build}
top=0
if [ "${1:-}" = --top ]; then
  top=1
  shift
fi
database=${1:-$build/sort_network/place.odb}
work=$build/own_checks/tests/scan_chain_check
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

give_up() {
  echo "$1"
  echo "scan_chain_check: 0 passed, 1 failed"
  exit 1
}

[ -f "$database" ] || give_up "no placed partition at $database: run make place first"

# Write the partition's netlist and its chain file
echo "writing the netlist of $database"
NETLIST_SOURCE=$database NETLIST_TARGET=$work/sort_network.v \
  openroad -no_init -no_splash -exit "$here/write_netlist.tcl" > "$work/netlist.log" 2>&1
[ -s "$work/sort_network.v" ] || { tail -5 "$work/netlist.log"; give_up "cannot write the netlist of $database"; }
if [ -n "${SCAN_CHAIN_CHECK_GOOD:-}" ]; then
  echo "taking the chain file $SCAN_CHAIN_CHECK_GOOD"
  cp "$SCAN_CHAIN_CHECK_GOOD" "$work/good.txt" || give_up "cannot read $SCAN_CHAIN_CHECK_GOOD"
else
  [ -f "$root/scripts/scan_chains.tcl" ] || give_up "no chain file writer at scripts/scan_chains.tcl"
  echo "writing the chain file of $database"
  CHAINS_LEVEL=sort_network CHAINS_DB=$database CHAINS_OUT=$work/good.txt \
    openroad -no_init -no_splash -exit "$root/scripts/scan_chains.tcl" > "$work/writer.log" 2>&1
  [ -s "$work/good.txt" ] || { tail -5 "$work/writer.log"; give_up "the writer gave no chain file"; }
fi

# Break copies of it
python3 "$here/break_chains.py" "$work/good.txt" "$work" || give_up "cannot break the chain file"

# Check each, all on one bench of the netlist
cases=(good swapped length shorter edge_slots edge inverted_cell inverted_chain ports port_missing pad unparsed)
for case in "${cases[@]}"; do
  echo "checking $case"
  SCAN_CHAIN_CHECK_BUILD=$work/$case SCAN_CHAIN_CHECK_BENCH=$work/bench \
    "$root/scripts/scan_chain_check.sh" sort_network "$work/$case.txt" "$work/sort_network.v" > "$work/$case.log" 2>&1
  echo $? > "$work/$case.status"
done

# Exchange two scan-out pads of the final top, which the check finds before it builds a bench
if [ $top -eq 1 ]; then
  top_chains=$build/placid_rip/scan_chains.txt
  [ -f "$top_chains" ] || give_up "no chain file of the top at $top_chains"
  mkdir -p "$work/top"
  python3 "$here/break_chains.py" "$top_chains" "$work/top" > /dev/null || give_up "cannot break $top_chains"
  cp "$work/top/pad.txt" "$work/top_pad.txt"
  echo "checking top_pad"
  SCAN_CHAIN_CHECK_BUILD=$work/top_pad SCAN_CHAIN_CHECK_BENCH=$work/top_bench \
    "$root/scripts/scan_chain_check.sh" placid_rip "$work/top_pad.txt" "$build/placid_rip/final.v" \
    "$build/sort_network/final.v" > "$work/top_pad.log" 2>&1
  echo $? > "$work/top_pad.status"
fi

passed=0
failed=0
expect() {
  local case=$1 status=$2 reason=$3 verdict
  verdict=$(grep "^scan_chain_check: \(PASS\|FAIL\)," "$work/$case.log" | tail -1)
  if [ "$(cat "$work/$case.status")" = "$status" ] && grep -q -- "$reason" <<< "$verdict"; then
    echo "$case: $verdict"
    passed=$((passed + 1))
  else
    echo "$case: missed, exit $(cat "$work/$case.status"), expected exit $status and '$reason'"
    echo "  ${verdict:-no verdict}"
    failed=$((failed + 1))
  fi
}
expect good 0 "PASS, sort_network: 4 chains, [0-9]* cells, [0-9]* loads"
expect swapped 1 "FAIL, 2 cells and 0 scan-out bits differ from the file, first: chain 1, slot"
expect length 1 "FAIL, chain 2 says length [0-9]*, its cells take [0-9]* shift clocks"
expect shorter 1 "FAIL, chain 2 slot [0-9]*: the scan input of .* comes from .*, which the file does not list"
expect edge_slots 1 "FAIL, chain 3: cell .* (fall after rise) has slot [0-9]*, the edges give"
expect edge 1 "FAIL, chain 3 slot [0-9]*: .* is 'fall' in the file, the netlist gives 'rise'"
expect inverted_cell 1 "FAIL, 1 cell and 0 scan-out bits differ from the file, first: chain 0, slot"
expect inverted_chain 1 "FAIL, 0 cells and [1-9][0-9]* scan-out bits differ from the file, first: chain 3, scan-out"
expect ports 1 "FAIL, 0 cells and [1-9][0-9]* scan-out bits differ .*, first: chain 0, scan-out scan_out\[1\]"
expect port_missing 1 "FAIL, chain 0: scan-out port scan_out\[4\] is not an output of sort_network"
expect pad 1 "FAIL, chain 0: scan-out pad u_pad_pix_data_0, but sort_network has no pads"
expect unparsed 1 "FAIL, line [0-9]* of .* is not a cell record"
if [ $top -eq 1 ]; then
  netlist_pad="port pix_data\[0\] is on pad u_pad_pix_data_0 in the netlist"
  expect top_pad 1 "FAIL, chain 0: scan-out pad u_pad_pix_data_1 in the file, $netlist_pad"
fi
echo "scan_chain_check: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ $failed -eq 0 ]
