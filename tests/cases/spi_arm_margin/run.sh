#!/usr/bin/env bash
# SPI arm clear margin on small gate netlists with and without the chip select delay cells, and bad inputs
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${SPI_ARM_MARGIN_WORK:-$root/build/own_checks/tests/spi_arm_margin}
rm -rf "$work"
mkdir -p "$work"

# Write a netlist and its parasitics: rst_n through a buffer chain and spi_cs_n through delay cells into the
# gate before the arm flip-flop's clear. The style is or2 (the RTL's gate) or nand2 (inverted inputs, with a
# buffer after the gate).
write_case() {
  local case=$1 delays=$2 buffers=$3 style=$4
  local netlist=$work/$case.v spef=$work/$case.spef
  local nets=() reset=rst_n select=spi_cs_n i
  declare -A drivers=([arm_set_n]=set_inverter:Y [arm_clear_n]=clear_gate:X)
  {
    echo "module placid_rip (rst_n, spi_cs_n, spi_sclk);"
    echo "  input rst_n, spi_cs_n, spi_sclk;"
    echo "  wire tie_low, armed, arm_set_n, arm_clear_n;"
    for ((i = 0; i < buffers; i++)); do
      echo "  wire reset_$i;"
      echo "  sg13g2_buf_1 reset_buffer_$i (.A($reset), .X(reset_$i));"
      nets+=("$reset reset_buffer_$i:A")
      drivers[reset_$i]=reset_buffer_$i:X
      reset=reset_$i
    done
    for ((i = 0; i < delays; i++)); do
      echo "  wire select_$i;"
      echo "  sg13g2_dlygate4sd3_1 select_delay_$i (.A($select), .X(select_$i));"
      nets+=("$select select_delay_$i:A")
      drivers[select_$i]=select_delay_$i:X
      select=select_$i
    done
    echo "  sg13g2_inv_1 set_inverter (.A($select), .Y(arm_set_n));"
    if [ "$style" = or2 ]; then
      echo "  sg13g2_or2_1 clear_gate (.A($select), .B($reset), .X(arm_clear_n));"
      nets+=("$select set_inverter:A clear_gate:A" "$reset clear_gate:B" "arm_clear_n u_armed:RESET_B")
    else
      echo "  wire reset_gate, clear_gate;"
      echo "  sg13g2_inv_1 reset_inverter (.A($reset), .Y(reset_gate));"
      echo "  sg13g2_nand2_1 clear_gate (.A(arm_set_n), .B(reset_gate), .Y(clear_gate));"
      echo "  sg13g2_buf_1 clear_buffer (.A(clear_gate), .X(arm_clear_n));"
      drivers+=([reset_gate]=reset_inverter:Y [clear_gate]=clear_gate:Y [arm_clear_n]=clear_buffer:X)
      nets+=("$select set_inverter:A" "$reset reset_inverter:A" "reset_gate clear_gate:B" \
        "clear_gate clear_buffer:A" "arm_clear_n u_armed:RESET_B")
    fi
    nets+=("arm_set_n u_armed:SET_B$([ "$style" = nand2 ] && echo ' clear_gate:A')")
    echo "  sg13g2_tielo tie (.L_LO(tie_low));"
    echo "  sg13g2_sdfbbp_1 u_armed (.CLK(spi_sclk), .D(armed), .SCD(tie_low), .SCE(tie_low), .SET_B(arm_set_n),"
    echo "    .RESET_B(arm_clear_n), .Q(armed));"
    echo "endmodule"
  } > "$netlist"

  # Give every net on the two paths 20 fF and 100 ohm to each load
  {
    printf '*SPEF "IEEE 1481-1998"\n*DESIGN "placid_rip"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n'
    printf '*DESIGN_FLOW "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
    printf '*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\nrst_n I\nspi_cs_n I\nspi_sclk I\n'
    local entry net loads driver load index
    for entry in "${nets[@]}"; do
      read -r net loads <<< "$entry"
      driver=${drivers[$net]:-}
      printf '\n*D_NET %s 0.02\n*CONN\n' "$net"
      if [ -z "$driver" ]; then
        printf '*P %s I\n' "$net"
        driver=$net
      else
        printf '*I %s O\n' "$driver"
      fi
      for load in $loads; do
        printf '*I %s I\n' "$load"
      done
      printf '*CAP\n1 %s 0.02\n*RES\n' "$driver"
      index=1
      for load in $loads; do
        printf '%d %s %s 100\n' "$index" "$driver" "$load"
        index=$((index + 1))
      done
      printf '*END\n'
    done
  } > "$spef"
  mkdir -p "$work/$case.parasitics"
  for corner in slow typ fast; do
    cp "$spef" "$work/$case.parasitics/${corner}_case.spef"
  done
  echo "wrote $case: $delays delay cells on spi_cs_n, $buffers buffers on rst_n, $style gate"
}

# Check one case, keeping the log and the exit status
check() {
  local case=$1 netlist=$2 parasitics=$3
  echo "checking $case"
  SPI_ARM_MARGIN_NETLIST=$netlist SPI_ARM_MARGIN_PARASITICS=$parasitics SPI_ARM_MARGIN_VIEWS="" \
    SPI_ARM_MARGIN_FLOP=u_armed sta -no_init -no_splash -exit "$root/scripts/spi_arm_margin.tcl" \
    > "$work/$case.log" 2>&1
  echo $? > "$work/$case.status"
}

write_case undelayed 0 6 or2
write_case delayed 4 6 or2
write_case restructured 4 6 nand2

# Write the bad inputs from the delayed case
cp -r "$work/delayed.parasitics" "$work/unannotated.parasitics"
sed -i '/^\*D_NET reset_2 /,/^\*END/d' "$work/unannotated.parasitics/fast_case.spef"
echo "wrote unannotated.parasitics, the net reset_2 left out of the fast SPEF"
cp -r "$work/delayed.parasitics" "$work/no_typ.parasitics"
rm "$work/no_typ.parasitics/typ_case.spef"
echo "wrote no_typ.parasitics, without the typ SPEF"
sed 's/\.RESET_B(arm_clear_n)/.RESET_B(tie_high)/; s/^  sg13g2_tielo tie /  sg13g2_tiehi tie_up (.L_HI(tie_high));\n&/' \
  "$work/delayed.v" > "$work/tied_clear.v"
echo "wrote tied_clear.v, the arm clear tied high"
sed 's/\.B(reset_5), \.X(arm_clear_n)/.B(select_1), .X(arm_clear_n)/' "$work/delayed.v" > "$work/no_reset.v"
echo "wrote no_reset.v, the gate fed from chip select twice"

check undelayed "$work/undelayed.v" "$work/undelayed.parasitics"
check delayed "$work/delayed.v" "$work/delayed.parasitics"
check restructured "$work/restructured.v" "$work/restructured.parasitics"
check unannotated "$work/delayed.v" "$work/unannotated.parasitics"
check no_typ "$work/delayed.v" "$work/no_typ.parasitics"
check no_parasitics "$work/delayed.v" none
check tied_clear "$work/tied_clear.v" "$work/delayed.parasitics"
check no_reset "$work/no_reset.v" "$work/delayed.parasitics"
check missing "$work/no_such_netlist.v" "$work/delayed.parasitics"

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
expect undelayed "^spi_arm_margin: gate clear_gate (sg13g2_or2_1) drives u_armed/RESET_B$"
expect undelayed "^spi_arm_margin: at slow the rise of rst_n reaches clear_gate [0-9.]* ns after the fall of chip select$"
expect undelayed "^spi_arm_margin: FAIL, margin -[0-9.]* ns at slow, -[0-9.]* typ, -[0-9.]* fast$"
expect_status undelayed 1
expect delayed "^spi_arm_margin: spi_cs_n path: spi_cs_n, select_delay_0 (sg13g2_dlygate4sd3_1), .*select_delay_3"
expect delayed "^spi_arm_margin: PASS, margin [0-9.]* ns at slow, [0-9.]* typ, [0-9.]* fast$"
expect_status delayed 0
expect restructured "^spi_arm_margin: gate clear_gate (sg13g2_nand2_1) drives u_armed/RESET_B$"
expect restructured "^spi_arm_margin: slow: rst_n rise at clear_gate/B (fall) .*, spi_cs_n fall at clear_gate/A (rise) "
expect restructured "^spi_arm_margin: PASS, "
expect_status restructured 0
expect unannotated "^spi_arm_margin: the net driven by reset_buffer_2/X has no parasitics at fast$"
expect unannotated "^spi_arm_margin: FAIL, margin [0-9.]* ns at slow"
expect_status unannotated 1
expect no_typ "^spi_arm_margin: FAIL, 0 files match .*no_typ.parasitics/typ_\*.spef, not one$"
expect_status no_typ 1
expect no_parasitics "^spi_arm_margin: FAIL, no parasitics read (margin .* without parasitics)$"
expect_status no_parasitics 1
expect tied_clear "^spi_arm_margin: FAIL, the walk back from u_armed/RESET_B ends at tie_up with no input$"
expect_status tied_clear 1
expect no_reset "^spi_arm_margin: FAIL, clear_gate has 0 inputs driven from rst_n alone and 2 from spi_cs_n alone, not one each$"
expect_status no_reset 1
expect missing "^spi_arm_margin: FAIL, no file .*no_such_netlist.v$"
expect_status missing 1
echo "spi_arm_margin: $passed passed, $failed failed"
[ $failed -eq 0 ]
