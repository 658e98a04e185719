#!/usr/bin/env bash
# Chain file writer on broken copies of the placed levels and on wrong stitch reports
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/scan_chains
good=${1:-$root/build/sort_network/place.odb}
good_report=${2:-$root/build/sort_network/scan_chains.rpt}
good_top=${3:-$root/build/placid_rip/place.odb}
good_top_report=${4:-$root/build/placid_rip/scan_chains.rpt}
work=${SCAN_CHAINS_WORK:-$root/build/own_checks/tests/scan_chains}
rm -rf "$work"
mkdir -p "$work"

for file in "$good" "$good_report" "$good_top" "$good_top_report"; do
  if [ ! -f "$file" ]; then
    echo "no placed database or stitch report at $file: run make place first"
    echo "scan_chains: 0 passed, 1 failed"
    exit 1
  fi
done

# Break a copy of a placed database
break_copy() {
  local database=${2:-$good} report=${3:-$good_report}
  echo "breaking a copy of $database: $1"
  GOOD_DATABASE=$database GOOD_REPORT=$report BROKEN_DATABASE=$work/$1.odb BREAK=$1 \
    openroad -threads 1 -no_init -no_splash -exit "$cases/break_chains.tcl" > "$work/$1.break.log" 2>&1 \
    || { tail -20 "$work/$1.break.log"; echo "scan_chains: 0 passed, 1 failed"; exit 1; }
  grep -E '^(broken|changed):' "$work/$1.break.log"
}
for name in scd_open scd_other_chain bypass sce_low clock_inverted scan_inverter; do
  break_copy $name
done
for name in lockup_open_high select_open; do
  break_copy $name "$good_top" "$good_top_report"
done

# Write reports that disagree with the good database
awk '$1 == "chain" && $2 == 2 && $5 == "shift" {$6 += 1} {print}' "$good_report" > "$work/deeper.rpt"
sed '/^chain 3 /d' "$good_report" > "$work/short.rpt"
{ cat "$good_report"; echo "chain 4 of the partition"; } > "$work/garbled.rpt"
grep -q "^chain 2 .* shift" "$work/deeper.rpt" && ! cmp -s "$good_report" "$work/deeper.rpt" \
  || { echo "cannot write a deeper report from $good_report"; echo "scan_chains: 0 passed, 1 failed"; exit 1; }

# Run the writer on one database with one report
write() {
  echo "writing the chains of $2"
  local start=$(date +%s%N)
  CHAINS_LEVEL=${4:-sort_network} CHAINS_DB=$2 CHAINS_REPORT=$3 CHAINS_OUT=$work/$1.txt CHAINS_PARTITION_DB=${5:-} \
    CHAINS_HEADER="Test case $1" openroad -threads 1 -no_init -no_splash -exit "$root/scripts/scan_chains.tcl" \
    > "$work/$1.log" 2>&1
  echo $? > "$work/$1.status"
  echo "  exit $(cat "$work/$1.status") after $(( ($(date +%s%N) - start) / 1000000 )) ms"
}
write good "$good" "$good_report"

# Name flops 2 to 4 of chain 1 as stitched in by a late change, once in their order and once swapped
awk '/^chain 1 /{on = 1} on && /^cell / {print $6} /^end 1$/{exit}' "$work/good.txt" | sed -n 2,4p > "$work/stitched.names"
[ "$(wc -l < "$work/stitched.names")" -eq 3 ] \
  || { echo "cannot name three flops of chain 1 in $work/good.txt"; echo "scan_chains: 0 passed, 1 failed"; exit 1; }
{ cat "$good_report"; awk 'NR == 1 {a = $0} NR == 2 {b = $0} NR == 3 {print "stitched chain 1 " b " between " a " and " $0}' \
  "$work/stitched.names"; } > "$work/stitched.rpt"
{ cat "$good_report"; awk 'NR == 1 {a = $0} NR == 2 {b = $0} NR == 3 {print "stitched chain 1 " a " between " b " and " $0}' \
  "$work/stitched.names"; } > "$work/misstitched.rpt"
write stitched "$good" "$work/stitched.rpt"
write misstitched "$good" "$work/misstitched.rpt"
write unreported "$good" ""
for name in scd_open scd_other_chain bypass sce_low clock_inverted; do
  write $name "$work/$name.odb" "$good_report"
done
write scan_inverter "$work/scan_inverter.odb" "$good_report"
write deeper "$good" "$work/deeper.rpt"
write short "$good" "$work/short.rpt"
write garbled "$good" "$work/garbled.rpt"
write no_report "$good" "$work/no_such.rpt"
write no_database "$work/no_such.odb" "$good_report"
write wrong_level "$good" "$good_report" sort
write partition_as_top "$good" "" placid_rip
write top "$good_top" "$good_top_report" placid_rip "$good"
for name in lockup_open_high select_open; do
  write $name "$work/$name.odb" "$good_top_report" placid_rip "$good"
done

passed=0
failed=0
expect() {
  local status=$(cat "$work/$1.status")
  if [ "$2" = pass ] && [ "$status" -ne 0 ]; then
    echo "missed: $1 failed (exit $status): $(grep -m1 FAIL "$work/$1.log")"
    failed=$((failed + 1))
  elif [ "$2" = fail ] && [ "$status" -eq 0 ]; then
    echo "missed: $1 passed"
    failed=$((failed + 1))
  elif grep -q -- "$3" "$work/$1.log"; then
    echo "caught: $1: $(grep -m1 -- "$3" "$work/$1.log")"
    passed=$((passed + 1))
  else
    echo "missed: $1 printed no line matching '$3'"
    failed=$((failed + 1))
  fi
}
expect good pass "^scan_chains: PASS, wrote"
expect good pass "agree with"
expect unreported pass "no stitch report given"
expect stitched pass "and 1 stitched flops sit where it says"
expect misstitched fail "^scan_chains: .* shifts from .* says from "
expect scd_open fail "^scan_chains: FAIL, .*/SCD is not connected"
expect scd_other_chain fail "^scan_chains: FAIL, chain 1 from scan_out\[1\] starts at port scan_in\[2\]"
expect bypass fail "^scan_chains: FAIL, 1 scan flops with their scan enable on are on no chain"
expect sce_low fail "^scan_chains: FAIL, scan flop .* has SCE at 0 in shift"
expect clock_inverted fail "^scan_chains: chain 0 has falling 1, .* says 0"
expect clock_inverted fail "^scan_chains: FAIL, .* differ from the stitch report"
expect scan_inverter pass "^scan_chains: PASS"
expect deeper fail "^scan_chains: chain 2 has shift [0-9]*, .* says [0-9]*"
expect short fail "^scan_chains: FAIL, .* lists chains 0 1 2,"
expect garbled fail "^scan_chains: FAIL, cannot read the line 'chain 4 of the partition'"
expect no_report fail "^scan_chains: FAIL, no stitch report at"
expect no_database fail "^scan_chains: FAIL, no database at"
expect wrong_level fail "^scan_chains: FAIL, CHAINS_LEVEL must be"
expect partition_as_top fail "^scan_chains: FAIL, no database at ''"
expect top pass "^scan_chains: PASS, wrote"
expect top pass "agree with"
expect lockup_open_high fail "^scan_chains: FAIL, lockup latch .* is open while clk_core is high"
expect select_open fail "^scan_chains: FAIL, cannot decide which input of scan_out_mux_5"

# Check the good file, and the inverter's effect on chain 2
check_file() {
  if python3 - "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}
check_file "$work/good.txt" "$good_report" <<'PY'
import re, sys
lines = [line.split() for line in open(sys.argv[1]) if not line.startswith("#")]
report = {int(m[1]): int(m[2]) for m in re.finditer(r"^chain (\d+) length \d+ shift (\d+)", open(sys.argv[2]).read(), re.M)}
chains = [line for line in lines if line[0] == "chain"]
ends = [line for line in lines if line[0] == "end"]
cells = [line for line in lines if line[0] == "cell"]
assert lines[0] == ["design", "sort_network"], lines[0]
assert lines[2] == ["chains", "4"], lines[2]
assert len(chains) == 4 and len(ends) == 4, (len(chains), len(ends))
for chain in chains:
    index, length, count = int(chain[1]), int(chain[3]), int(chain[5])
    assert chain[6:] == ["scan_in", f"scan_in[{index}]", "-", "scan_out", f"scan_out[{index}]", "-", "inverted", "0"], chain
    assert length == report[index], (index, length, report[index])
print(f"checked: good.txt has 4 chains, {len(cells)} cells, lengths {sorted(report.values())} as the report")
PY
check_file "$work/top.txt" "$good_top_report" <<'PY'
import re, sys
report = {int(m[1]): [int(value) for value in m.groups()[1:]] for m in re.finditer(
    r"^chain (\d+) length \d+ shift (\d+) flops \d+ partition (\d+) falling (\d+) lockups (\d+)", open(sys.argv[2]).read(), re.M)}
chain = None
for line in open(sys.argv[1]):
    fields = line.split()
    if fields[0] == "chain":
        chain = int(fields[1])
        length, pads = int(fields[3]), (fields[8], fields[11])
        assert pads == (f"u_pad_vec_data_{chain}", f"u_pad_pix_data_{chain}"), (chain, pads)
        inside, segment, falling, lockups = 0, None, 0, 0
    elif fields[:2] == ["segment", "begin"]:
        segment = fields[2:]
    elif fields[:2] == ["segment", "end"]:
        assert fields[2:] == segment == ["sort_network", str(chain), "u_sort_network"], (fields, segment)
        segment = "closed"
    elif fields[0] == "cell":
        if segment and segment != "closed":
            inside += 1
            assert fields[5].startswith("u_sort_network/"), fields
        falling += fields[2] == "fall"
        lockups += fields[4] == "lockup"
    elif fields[0] == "end":
        assert [length, inside, falling, lockups] == report[chain], (chain, [length, inside, falling, lockups], report[chain])
print(f"checked: top.txt has the pads, partition segments, falling flops and lockups of every chain as the report")
PY
check_file "$work/scan_inverter.txt" <<'PY'
import sys
chain = None
inversions = []
for line in open(sys.argv[1]):
    fields = line.split()
    if fields[0] == "chain":
        chain = int(fields[1])
        if chain == 2:
            assert fields[-2:] == ["inverted", "1"], fields
    elif fields[0] == "cell" and chain == 2:
        inversions.append(int(fields[3]))
    elif fields[0] == "cell":
        assert fields[3] == "0", fields
assert inversions[0] == 0 and set(inversions[1:]) == {1}, inversions[:4]
print(f"checked: scan_inverter.txt has chain 2 inverted, with its head at 0 and the {len(inversions) - 1} cells after it at 1")
PY

echo "scan_chains: $passed passed, $failed failed"
[ $failed -eq 0 ]
