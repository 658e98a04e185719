# Hand-off timing session of one corner

# Corner views
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells pads memories
set liberty [list $library/$cells.lib $library/$pads.lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend liberty $sram/${macro}_$memories.lib
}
if {$::env(HANDOFF_PARTITION_LIB) ne ""} {
  lappend liberty $::env(HANDOFF_PARTITION_LIB)
}
foreach file $liberty {
  puts "handoff timing: reading [file tail $file]"
  read_liberty $file
}

# Netlist and parasitics
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
