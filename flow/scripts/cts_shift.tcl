# Scan shift repair after the clock tree and after global routing

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
estimate_parasitics -placement

# Buffer the scan enable, which the functional mode holds constant, so that repair there left it alone.
# A level may ask for the global route's margins here, since a scan enable buffer that the placement
# estimate put just under its limit came out 11% over it on signoff's parasitics.
set margins {}
if {[info exists ::env(SHIFT_REPAIR_MARGINS)] && $::env(SHIFT_REPAIR_MARGINS)} {
  set margins [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
}
repair_design -verbose {*}$margins

# Repair hold in shift mode, where every domain runs on the core clock through its test clock mux.
# The run after global routing repairs what the functional setup repair there took back.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_connect
detailed_placement
check_placement -verbose

# Report the shift mode
estimate_parasitics -placement
set report_file $::env(LEVEL_DIR)/[file rootname [file tail $stage_output]]_timing.rpt
set report [open $report_file w]
foreach corner $::env(CORNERS) {
  report_line $report setup_wns_${corner}_ns [format %.3f [worst_slack -max -corner $corner]]
  report_line $report hold_wns_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]
}
close $report
puts [exec cat $report_file]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

write_db $stage_output
