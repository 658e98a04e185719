# Broken copy of the placed top

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]

# Turn an inner edge bin so that its pins face away from the binner channel
set sram [$block findInst u_edge_bin_2/u_macro]
set box [$sram getBBox]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation [$box xMin] [$box yMin]
$sram setPlacementStatus FIRM
puts "turned [$sram getName] to R0"

# Swap the clock pad with its eastern neighbour
set clock [$block findInst u_pad_clk_core]
set reset [$block findInst u_pad_rst_n]
lassign [$clock getLocation] clock_x clock_y
lassign [$reset getLocation] reset_x reset_y
foreach pad [list $clock $reset] {
  $pad setPlacementStatus PLACED
}
$clock setLocation $reset_x $reset_y
$reset setLocation $clock_x $clock_y
puts "swapped u_pad_clk_core and u_pad_rst_n"

# Move a cell into the halo of a line buffer
set line_buffer [[$block findInst u_line_buffer_0/u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$line_buffer xMin] + 20000}] [expr {[$line_buffer yMin] - 10000}]
    puts "moved [$inst getName] into the halo of u_line_buffer_0"
    break
  }
}

# Open a scan chain between two flops
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" && [string match u_merge/* [$inst getName]]} {
    [$inst findITerm SCD] disconnect
    puts "opened the scan chain at [$inst getName]"
    break
  }
}

# Take a scan input gate off the scan enable
set gate [$block findInst scan_in_gate_5]
if {$gate ne "NULL"} {
  set enable [$gate findITerm B]
  set other [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
  $enable disconnect
  $enable connect $other
  puts "moved the enable of [$gate getName] to [$other getName]"
}

# Take the SPI port's arm flip-flop, kept off the chains, off its tied scan enable
set arm [$block findInst u_spi_regs/u_port/u_armed]
if {$arm ne "NULL"} {
  set enable [$arm findITerm SCE]
  set other [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
  $enable disconnect
  $enable connect $other
  puts "moved the scan enable of [$arm getName] to [$other getName]"
}

write_db $::env(BROKEN_DATABASE)
