# Final database, netlist, DEF and parasitics

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

# Tie every supply pin, added cells included. Cells kept from repair are freed for it, since
# global_connect skips them.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_kept_cells
write_db $stage_output

# Netlist without fill, diodes, bond pads and other physical cells, and the DEF for the stream
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP} || [string match COVER* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LEVEL_DIR)/final.v
write_def $::env(LEVEL_DIR)/final.def

# Extracted wires, which the timer sees only once read back from the SPEF, and the timing on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/final.spef
read_spef $::env(LEVEL_DIR)/final.spef
source $::env(FLOW_SCRIPTS)/timing_report.tcl
