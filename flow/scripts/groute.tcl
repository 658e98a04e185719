# Global routing and repair

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
set diode_master [find_master [lindex $::env(DIODE_CELL) 0]]
set diode_pin [lindex $::env(DIODE_CELL) 1]

# Diodes at the partition's edge: its abstract has no antenna figures, so a net into one of its inputs
# or out of one of its outputs can break the rule in the layout while the check sees nothing
proc add_diode {name net near} {
  global block diode_master diode_pin
  set inst [odb::dbInst_create $block $diode_master $name]
  lassign $near x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $diode_pin] connect $net
}

if {[info exists ::env(SCAN_PARTITION)]} {
  set partition [find_macro $::env(SCAN_PARTITION)]
  set diodes 0
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode partition_diode_$diodes $net [list [$box xMin] [$box yMin]]
      incr diodes
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $partition} {
          add_diode partition_diode_$diodes $net [[$load getInst] getLocation]
          incr diodes
        }
      }
    }
  }
  global_connect
  detailed_placement
  check_placement -verbose
  puts "antenna diodes at the partition's edge: $diodes"
}

# Global route, with Metal2 and Metal3 partly kept for pin access
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(LEVEL_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/timing_report.tcl
file rename -force $::env(LEVEL_DIR)/groute_timing.rpt $::env(LEVEL_DIR)/global_route_timing.rpt

# Repair slew, capacitance and setup on the global routes, then route again in full for the report.
# Hold is left to a session of the shift mode after this one, since hold repair here stops in
# RSZ-3009 at the top. Buffers stay in, since removing them took the delay cells out of the pixel
# outputs and lengthened the line buffers' read paths. The second route allows congestion, because
# at the top both the incremental and the full route of the repaired design stop with GRT-0116
# while their overflow is nil.
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -max_passes $::env(REPAIR_PASSES) -skip_last_gasp -skip_buffer_removal
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations 30 -congestion_report_file $::env(LEVEL_DIR)/route_congestion_repair.rpt \
    -verbose -allow_congestion
  estimate_parasitics -global_routing
  source $::env(FLOW_SCRIPTS)/timing_report.tcl
  file rename -force $::env(LEVEL_DIR)/groute_timing.rpt $::env(LEVEL_DIR)/global_route_repair_timing.rpt
}

# Keep the routes for the clock sizing and report, which read them in sessions of their own
write_global_route_segments $::env(LEVEL_DIR)/[file rootname [file tail $stage_output]].segments
write_db $stage_output
