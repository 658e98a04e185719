#!/usr/bin/env bash
# Power classes of a small netlist and its power table, then of edited copies that must fail
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(realpath -m "${POWER_CLASSES_WORK:-$root/build/own_checks/tests/power_classes}")
script=$root/scripts/power_classes.py
rm -rf "$work"
mkdir -p "$work/good/layout" "$work/good/power" "$work/partition/power"
passed=0
failed=0

# Write a chip with a clock pad, a tree of two buffers, a clock gate with a buffer below it, a test clock mux,
# a flip-flop, an SRAM, a hardened block and a fill cell
cat > "$work/good/layout/final.v" <<'NETLIST'
module chip (clk, pclk, d, q);
 input clk;
 input pclk;
 input d;
 output q;
 wire core_clk;
 wire tree_0;
 wire tree_1;
 wire gated;
 wire gated_leaf;
 wire pix_in;
 wire pix_out;
 wire pix_leaf;
 wire unused;
 sg13g2_IOPadIn u_pad_clk (.p2c(core_clk),
    .pad(clk));
 sg13g2_IOPadIn u_pad_pclk (.p2c(pix_in),
    .pad(pclk));
 sg13g2_buf_4 clkbuf_0_core (.A(core_clk),
    .X(tree_0));
 sg13g2_buf_2 clkbuf_leaf_0 (.A(tree_0),
    .X(tree_1));
 sg13g2_slgcp_1 \u_regs/gate  (.GATE(d),
    .SCE(d),
    .CLK(tree_0),
    .GCLK(gated));
 sg13g2_buf_2 clkbuf_gated_0 (.A(gated),
    .X(gated_leaf));
 sg13g2_mux2_1 u_pix_clk_mux (.A0(pix_in),
    .A1(tree_0),
    .S(d),
    .X(pix_out));
 sg13g2_buf_2 clkbuf_pix_0 (.A(pix_out),
    .X(pix_leaf));
 sg13g2_inv_1 clkload0 (.A(tree_1));
 sg13g2_sdfrbp_1 \u_regs/r$_DFF_PN0_  (.CLK(tree_1),
    .D(d),
    .Q(q),
    .RESET_B(d),
    .SCD(d),
    .SCE(d));
 sg13g2_sdfrbp_1 \u_regs/g$_DFF_PN0_  (.CLK(gated_leaf),
    .D(d),
    .Q(unused),
    .RESET_B(d),
    .SCD(d),
    .SCE(d));
 sg13g2_sdfrbp_1 u_pix_r (.CLK(pix_leaf),
    .D(d),
    .Q(),
    .RESET_B(d),
    .SCD(d),
    .SCE(d));
 RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (.A_CLK(tree_1));
 sort_network u_block (.clk_core(tree_1));
endmodule
NETLIST
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$work/good/power/instances.tsv"
while read -r name cell internal switching leakage; do
  total=$(python3 -c "print($internal + $switching + $leakage)")
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$cell" "$internal" "$switching" "$leakage" "$total" \
    >> "$work/good/power/instances.tsv"
done <<'TABLE'
u_pad_clk sg13g2_IOPadIn 1e-4 0.0 1e-9
u_pad_pclk sg13g2_IOPadIn 1e-4 0.0 1e-9
u_pad_vdd sg13g2_IOPadVdd 0.0 0.0 1e-9
clkbuf_0_core sg13g2_buf_4 3e-6 4e-6 1e-10
clkbuf_leaf_0 sg13g2_buf_2 2e-6 5e-6 1e-10
u_regs/gate sg13g2_slgcp_1 1e-6 0.0 1e-10
clkbuf_gated_0 sg13g2_buf_2 0.0 0.0 1e-10
u_pix_clk_mux sg13g2_mux2_1 1e-6 1e-6 1e-10
clkbuf_pix_0 sg13g2_buf_2 2e-6 2e-6 1e-10
clkload0 sg13g2_inv_1 3e-7 0.0 1e-10
u_regs/r$_DFF_PN0_ sg13g2_sdfrbp_1 3e-6 1e-7 1e-10
u_regs/g$_DFF_PN0_ sg13g2_sdfrbp_1 1e-7 0.0 1e-10
u_pix_r sg13g2_sdfrbp_1 3e-6 0.0 1e-10
u_sram RM_IHPSG13_1P_512x32_c2_bm_bist 5e-4 1e-5 1e-8
u_block sort_network 0.0 0.0 0.0
fill_0 sg13g2_fill_8 0.0 0.0 1e-11
TABLE
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_x\tsg13g2_buf_2\t1e-3\t0.0\t0.0\t1e-3\n' \
  > "$work/partition/power/instances.tsv"
echo "wrote a small chip with four tree buffers, a gated subtree, a test clock mux and its power table"

# Run the script on a case and compare its verdict and message with what is expected
check() {
  local case=$1 expect=$2 pattern=$3
  shift 3
  python3 "$script" "$@" > "$work/$case.log" 2>&1
  local status=$?
  if { [ "$expect" = pass ] && [ $status -eq 0 ]; } || { [ "$expect" = fail ] && [ $status -ne 0 ]; }; then
    if grep -q -- "$pattern" "$work/$case.log"; then
      echo "$case: $expect as expected"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "$case: expected $expect with '$pattern', got exit $status:"
  sed 's/^/  /' "$work/$case.log"
  failed=$((failed + 1))
}

# Copy the good case and change one file with sed or a command
variant() {
  local case=$1 file=$2
  shift 2
  rm -rf "$work/$case"
  cp -r "$work/good" "$work/$case"
  "$@" "$work/$case/$file"
}

check good pass "clk tree buffers  *2 " "$work/good" --clocks clk pclk --partition "$work/partition"
sed 's/^/  /' "$work/good.log"
check good_gated pass "clk tree buffers below clock gates  *1 " "$work/good" --clocks clk pclk
check good_pix pass "pclk tree buffers  *1 " "$work/good" --clocks clk pclk
check good_total pass "total  *  1.738" "$work/good" --clocks clk pclk --partition "$work/partition"

variant unknown_cell power/instances.tsv sed -i 's/^fill_0\tsg13g2_fill_8/fill_0\tother_lib_fill/'
check unknown_cell fail "no class for instance fill_0" "$work/unknown_cell" --clocks clk pclk
variant not_in_netlist power/instances.tsv sed -i 's/^clkbuf_pix_0\t/clkbuf_pix_9\t/'
check not_in_netlist fail "no class for instance clkbuf_pix_9" "$work/not_in_netlist" --clocks clk pclk
variant short_row power/instances.tsv sed -i 's/^\(clkload0\t[^\t]*\t[^\t]*\)\t.*/\1/'
check short_row fail "3 fields, not 6" "$work/short_row" --clocks clk pclk
variant not_a_number power/instances.tsv sed -i 's/^\(u_pix_r\tsg13g2_sdfrbp_1\t\)3e-6/\1three/'
check not_a_number fail "is not a number" "$work/not_a_number" --clocks clk pclk
variant bad_total power/instances.tsv sed -i 's/^\(u_sram\t.*\t\)[^\t]*$/\10.5/'
check bad_total fail "is not the sum of its parts" "$work/bad_total" --clocks clk pclk
variant bad_header power/instances.tsv sed -i '1s/total_w/power_w/'
check bad_header fail "header" "$work/bad_header" --clocks clk pclk
variant block_power power/instances.tsv sed -i 's/^u_block\tsort_network\t0.0\t0.0\t0.0\t0.0/u_block\tsort_network\t1e-3\t0.0\t0.0\t1e-3/'
check block_power fail "hardened block u_block draws" "$work/block_power" --clocks clk pclk
variant unparsed layout/final.v sed -i 's/^ sg13g2_inv_1 clkload0 (.A(tree_1));/ sg13g2_inv_1 clkload0 .A(tree_1);/'
check unparsed fail "unparsed statement" "$work/unparsed" --clocks clk pclk
variant assign layout/final.v sed -i 's/^ wire unused;/ wire unused;\n assign unused = d;/'
check assign fail "an assign statement joins two nets" "$work/assign" --clocks clk pclk
variant no_pad layout/final.v sed -i 's/.pad(pclk));/.pad(other));/'
check no_pad fail "clock port pclk has 0 input pads" "$work/no_pad" --clocks clk pclk
variant missing_table power/instances.tsv rm
check missing_table fail "cannot read" "$work/missing_table" --clocks clk pclk
variant missing_netlist layout/final.v rm
check missing_netlist fail "cannot read" "$work/missing_netlist" --clocks clk pclk
check missing_partition fail "cannot read" "$work/good" --clocks clk pclk --partition "$work/no_partition"

echo "power_classes: $passed passed, $failed failed"
[ $failed -eq 0 ]
