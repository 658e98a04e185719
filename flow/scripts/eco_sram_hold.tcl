# SRAM input hold ECO on the routed database

# The kit's fast SRAM views are characterized at -55 C while the cells are at -40 C, so hold at the SRAM
# inputs is the least certain check of the design. Every SRAM input pin gets ECO_SRAM_HOLD_MARGIN of hold
# slack at the fast corner on the extracted wires, beyond the clock uncertainty, by delay cells in front
# of the pin alone. Both corners are loaded, so that setup at the slow corner bounds the delay added.
set ::env(CORNERS) "slow fast"
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

# Global routes to update as cells are added
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
read_spef $::env(ECO_SPEF)

source $::env(FLOW_SCRIPTS)/sram_hold_repair.tcl
report_sram_hold "before the ECO"

# Delay cells in front of each pin under the margin
lassign [repair_sram_hold $::env(ECO_SRAM_HOLD_CELL) $::env(ECO_SRAM_HOLD_MARGIN) $::env(ECO_SRAM_SETUP_MARGIN) \
  $::env(ECO_SRAM_HOLD_MAX_CELLS) sram_hold_eco] new_cells changed_nets
set added [llength $new_cells]
report_sram_hold "on the ECO's estimate"
if {$added == 0} {
  write_db $stage_output
  exit
}

# Each new cell in place of the fill nearest its SRAM pin, so that every routed cell stays where it is
foreach inst $new_cells {
  set box [$inst getBBox]
  place_in_fill $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
check_placement -verbose

# Take the routes off each net that lost its SRAM pin to a delay cell
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Take the trunk's non-default rule off its routed nets, as in the timing ECO
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
filler_placement -prefix SRAM_HOLD_FILL_ $::env(FILL_CELLS)
global_connect
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(LEVEL_DIR)/eco_sram_hold_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
check_antennas -report_file $::env(LEVEL_DIR)/eco_sram_hold_antennas.rpt
if {![design_is_routed]} {
  error "$design has unrouted nets after the SRAM hold ECO"
}

write_db $stage_output
