#!/usr/bin/env bash
# Clock report on a small design, edited copies of it and a placed top with its partition clock held back
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/clock_report
top=${1:-$root/build/placid_rip/place.odb}
partition=${2:-$root/build/sort_network/place.odb}
work=${CLOCK_REPORT_WORK:-$root/build/own_checks/tests/clock_report}
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$top" ] || [ ! -f "$partition" ]; then
  echo "no databases at $top and $partition: run make place first"
  echo "clock_report: 0 passed, 1 failed"
  exit 1
fi

# Report a top and a partition, keeping the log and the exit status
report() {
  local case=$1 case_top=$2 case_partition=$3
  shift 3
  echo "reporting $case"
  env CLOCK_TOP="$case_top" CLOCK_PARTITION="$case_partition" CLOCK_REPORT_BUILD="$work/$case" "$@" \
    sta -no_init -no_splash -exit "$root/scripts/clock_report.tcl" > "$work/$case.log" 2>&1
  echo $? > "$work/$case.status"
}

# Write a small top and partition with every clock, one SRAM and the partition's clock pin
registers() {
  local name=$1 first=$2 count=$3 net=$4
  for ((i = first; i < first + count; i++)); do
    printf '  sg13g2_sdfrbp_1 %s_%d (.CLK(%s));\n' "$name" "$i" "$net"
  done
}
small_top=$work/small_top.v
small_partition=$work/small_partition.v
{
  cat <<'EOF'
module placid_rip (clk_core, pix_clk, vec_strobe, spi_sclk, rst_n, scan_en, test_mode, sos, index, interlock, spi_cs_n,
  spi_mosi, spi_miso, irq, laser_en, vec_valid, vec_data, vec_ready, pix_data, pix_line_valid, pix_clk_out);
  input clk_core, pix_clk, vec_strobe, spi_sclk, rst_n, scan_en, test_mode, sos, index, interlock, spi_cs_n, spi_mosi;
  input vec_valid;
  input [15:0] vec_data;
  output spi_miso, irq, laser_en, vec_ready, pix_line_valid, pix_clk_out;
  output [7:0] pix_data;
  wire core_root, core_leaf_0, core_leaf_1, sram_clock, pix_root, pix_leaf_0, pix_leaf_1, vec_leaf, spi_leaf;
  sg13g2_buf_8 core_root_buffer (.A(clk_core), .X(core_root));
  sg13g2_buf_4 core_leaf_buffer_0 (.A(core_root), .X(core_leaf_0));
  sg13g2_buf_4 core_leaf_buffer_1 (.A(core_root), .X(core_leaf_1));
  sg13g2_buf_4 sram_leaf_buffer (.A(core_root), .X(sram_clock));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_memory (.A_CLK(sram_clock));
  sort_network u_sort_network (.clk_core(core_root));
  sg13g2_dllrq_1 lockup_latch (.GATE_N(core_leaf_1));
  sg13g2_buf_4 pix_root_buffer (.A(pix_clk), .X(pix_root));
  sg13g2_buf_4 pix_leaf_buffer_0 (.A(pix_root), .X(pix_leaf_0));
  sg13g2_buf_4 pix_leaf_buffer_1 (.A(pix_root), .X(pix_leaf_1));
  sg13g2_buf_4 pix_clk_out_buffer (.A(pix_root), .X(pix_clk_out));
  sg13g2_buf_4 vec_leaf_buffer (.A(vec_strobe), .X(vec_leaf));
  sg13g2_buf_2 spi_leaf_buffer (.A(spi_sclk), .X(spi_leaf));
EOF
  registers core_register 0 8 core_leaf_0
  registers core_register 8 8 core_leaf_1
  registers pix_register 0 8 pix_leaf_0
  registers pix_register 8 8 pix_leaf_1
  registers vec_register 0 4 vec_leaf
  registers spi_register 0 4 spi_leaf
  echo endmodule
} > "$small_top"
{
  cat <<'EOF'
module sort_network (clk_core);
  input clk_core;
  wire clock_root;
  sg13g2_buf_8 clkbuf_0_clk_core (.A(clk_core), .X(clock_root));
EOF
  registers stage_register 0 8 clock_root
  echo endmodule
} > "$small_partition"
echo "wrote small_top.v and small_partition.v"

# Edit copies of the small top
sed -e 's/sg13g2_buf_4 pix_leaf_buffer_0 /sg13g2_buf_1 pix_leaf_buffer_0 /' -e 's/\.CLK(pix_leaf_1)/.CLK(pix_leaf_0)/' \
  "$small_top" > "$work/weak_pix_leaf.v"
echo "wrote weak_pix_leaf.v, all 16 pix_clk registers on one sg13g2_buf_1"
sed 's/sg13g2_buf_4 sram_leaf_buffer /sg13g2_buf_1 sram_leaf_buffer /' "$small_top" |
  awk '/^endmodule/ { for (i = 0; i < 8; i++) printf "  sg13g2_buf_16 sram_clock_load_%d (.A(sram_clock));\n", i } { print }' \
  > "$work/weak_sram_leaf.v"
echo "wrote weak_sram_leaf.v, the SRAM clock pin on one sg13g2_buf_1 with 8 sg13g2_buf_16 inputs"
grep -v ' u_memory ' "$small_top" > "$work/no_sram.v"
echo "wrote no_sram.v, the small top without its SRAM"
mkdir -p "$work/empty_spef"

report small "$small_top" "$small_partition"
report weak_pix_leaf "$work/weak_pix_leaf.v" "$small_partition"
report tight_limit "$small_top" "$small_partition" CLOCK_SLEW_LIMIT_PS=30
report bad_limit "$small_top" "$small_partition" CLOCK_SLEW_LIMIT_PS=fast
report weak_sram_leaf "$work/weak_sram_leaf.v" "$small_partition"
report no_sram "$work/no_sram.v" "$small_partition"
report no_spef_file "$small_top" "$small_partition" CLOCK_TOP_SPEF="$work/empty_spef" \
  CLOCK_PARTITION_SPEF="$work/empty_spef"

# Hold back the partition clock in a copy of the placed top
echo "breaking a copy of $top"
GOOD_DATABASE=$top BROKEN_DATABASE=$work/broken.odb \
  openroad -exit -no_init -no_splash "$cases/break_clock.tcl" > "$work/break.log" 2>&1 \
  || { tail -20 "$work/break.log"; exit 1; }
grep '^held' "$work/break.log"

report broken "$work/broken.odb" "$partition"
report missing "$top" "$partition" CLOCK_TOP_SPEF="$work/no_such_folder" CLOCK_PARTITION_SPEF="$work/no_such_folder"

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
expect small "^clock_report: PASS, .* register clock-pin slew [0-9.]* ps at typ (at most 150 ps)"
expect small "^clock_report: typ    registers:spi_sclk  *4 "
expect small "^clock_report: typ    partition  *1 .* u_sort_network/clkbuf_0_clk_core/A$"
expect small "^clock_report: typ limit RM_IHPSG13_1P_512x32_c2_bm_bist/A_CLK 476.0 ps, max_transition of"
expect_status small 0
expect weak_pix_leaf "^clock_report: FAIL, register clock-pin slew [0-9.]* ps at typ (limits .* 150 ps register"
expect weak_pix_leaf "^clock_report: typ    registers  *41 .* pix_register_[0-9]*/CLK$"
expect_status weak_pix_leaf 1
expect tight_limit "^clock_report: FAIL, register clock-pin slew [0-9.]* ps at typ (limits .* 30 ps register"
expect_status tight_limit 1
expect bad_limit "^clock_report: FAIL, CLOCK_SLEW_LIMIT_PS is 'fast', not a slew in ps"
expect_status bad_limit 1
expect weak_sram_leaf "^clock_report: FAIL, .*1 of 1 SRAM clock pins over their Liberty limit at typ"
expect weak_sram_leaf "^clock_report: typ SRAM over 476.0 ps at u_memory/A_CLK"
expect_status weak_sram_leaf 1
expect no_sram "^clock_report: FAIL, at the slow corner, no clock pin in the SRAM group"
expect_status no_sram 1
expect no_spef_file "^clock_report: FAIL, at the slow corner, 0 SPEF files for the slow corner"
expect_status no_spef_file 1
expect broken "^clock_report: FAIL, .*skew [0-9.]* ns at slow"
expect broken "slow latest .* at u_sort_network/"
expect_status broken 1
expect missing "^clock_report: FAIL, no SPEF folder"
expect_status missing 1
echo "clock_report: $passed passed, $failed failed"
[ $failed -eq 0 ]
