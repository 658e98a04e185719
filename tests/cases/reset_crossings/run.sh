#!/usr/bin/env bash
# Reset crossings of an interlock status sampled behind its release synchronizer, the mended netlist and bad inputs
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/reset_crossings
work=${RESET_CROSSINGS_WORK:-$root/build/own_checks/tests/reset_crossings}
rm -rf "$work"
mkdir -p "$work"

# Check a netlist of the cases against their own constraints, keeping the log and the exit status
check() {
  local case=$1 netlist=$2
  echo "checking $case"
  RESET_CROSSINGS_LEVEL=placid_rip RESET_CROSSINGS_NETLIST=$netlist RESET_CROSSINGS_SDC=$cases/functional.sdc \
    RESET_CROSSINGS_LIBERTY="" sta -no_init -no_splash -exit "$root/scripts/reset_crossings.tcl" \
    > "$work/$case.log" 2>&1
  echo $? > "$work/$case.status"
}

# Write the bad inputs from the mended netlist
sed 's/write_toggle/write_flag/g' "$cases/synchronized_interlock.v" > "$work/renamed_toggle.v"
echo "wrote renamed_toggle.v, write_toggle renamed write_flag"
sed 's/\.B(selected), \.X(frame_rst_n)/.B(rst_n), .X(frame_rst_n)/' "$cases/synchronized_interlock.v" \
  > "$work/frame_on_rst_n.v"
echo "wrote frame_on_rst_n.v, the SPI frame cleared from rst_n alone"
latch='  sg13g2_dlhq_1 opening (.D(opened_synced), .GATE(interlock_closed), .Q(opened_held));'
sed -e 's/opened_synced, sticky_d;/opened_synced, opened_held, sticky_d;/' \
  -e "s/^  sg13g2_or2_1 sticky_next (.A(opened_synced)/$latch\n&/" \
  -e 's/sticky_next (.A(opened_synced)/sticky_next (.A(opened_held)/' \
  "$cases/synchronized_interlock.v" > "$work/latched_opening.v"
echo "wrote latched_opening.v, the synchronized opening held in a latch that interlock_closed opens"
head -c 600 "$cases/synchronized_interlock.v" > "$work/truncated.v"
echo "wrote truncated.v, the first 600 bytes of the mended netlist"

check sampled "$cases/sampled_interlock.v"
check synchronized "$cases/synchronized_interlock.v"
check latched_opening "$work/latched_opening.v"
check renamed_toggle "$work/renamed_toggle.v"
check frame_on_rst_n "$work/frame_on_rst_n.v"
check truncated "$work/truncated.v"
check missing "$work/no_such_netlist.v"

passed=0
failed=0
expect() {
  if grep -q "$2" "$work/$1.log"; then
    echo "caught: $(grep -m1 "$2" "$work/$1.log")"
    passed=$((passed + 1))
  else
    echo "missed in $1: $2"
    failed=$((failed + 1))
  fi
}
expect_status() {
  if [ "$(cat "$work/$1.status")" = "$2" ]; then
    passed=$((passed + 1))
  else
    echo "missed in $1: exit status $(cat "$work/$1.status"), not $2"
    failed=$((failed + 1))
  fi
}
expect sampled "^reset_crossings: crossing u_spi_regs/u_interlock_guard/u_release/stage2 (asserted from interlock) into u_spi_regs/u_registers/status_sticky (asserted from rst_n)$"
expect sampled "^reset_crossings: FAIL, 1 crossing of an asynchronously asserted register"
expect_status sampled 1
expect synchronized "^reset_crossings: 15 register pairs sampled as data, 1 scan link held off"
expect synchronized "^reset_crossings: excepted 5 pairs from u_spi_regs/u_port/edge_count\* u_spi_regs/u_port/shift_data\*: "
expect synchronized "^reset_crossings: PASS, 14 asserted registers, 15 pairs: 1 into synchronizer first stages, 9 with shared sources, 5 excepted$"
expect_status synchronized 0
expect latched_opening "^reset_crossings: .* registers (1 latch, 1 opened without a clock)"
expect latched_opening "^reset_crossings: crossing u_spi_regs/u_registers/opening (asserted from rst_n, interlock) into u_spi_regs/u_registers/status_sticky (asserted from rst_n)$"
expect_status latched_opening 1
expect renamed_toggle "^reset_crossings: FAIL, the pattern u_spi_regs/u_port/write_toggle\* names no register$"
expect_status renamed_toggle 1
expect frame_on_rst_n "^reset_crossings: the exception from u_spi_regs/u_port/edge_count\* u_spi_regs/u_port/shift_data\* covers no crossing$"
expect frame_on_rst_n "^reset_crossings: FAIL, 1 exception covering no crossing"
expect_status frame_on_rst_n 1
expect truncated "^reset_crossings: FAIL, cannot read or link .*truncated.v as placid_rip"
expect_status truncated 1
expect missing "^reset_crossings: FAIL, no file .*no_such_netlist.v$"
expect_status missing 1
echo "reset_crossings: $passed passed, $failed failed"
[ $failed -eq 0 ]
