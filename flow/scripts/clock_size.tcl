# Clock buffer sizing on the global routes

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

# Step up the tree buffers whose loads see too much slew on the routes, which detour round the SRAMs where the
# placement estimate runs straight. This takes a session of its own, because repair after a resize on global
# route parasitics stops with EST-0104.
read_global_route_segments $::env(LEVEL_DIR)/groute.segments
size_clock_tree 0 {estimate_parasitics -global_routing}
detailed_placement
check_placement -verbose

# Route again for the clock report, since the resized buffers moved pins off the old routes
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
write_global_route_segments $::env(LEVEL_DIR)/[file rootname [file tail $stage_output]].segments

write_db $stage_output
