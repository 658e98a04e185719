# Reference pins of the partition's port budgets

# Load every corner in one session, so that the mean-arrival helper takes the pin nearest the mean at all of them
# at once, as one delivered file must serve every corner
set design $::env(HANDOFF_DESIGN)
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
define_corners {*}[dict keys $views]
dict for {corner names} $views {
  lassign $names cells pads memories
  set liberty [list $library/$cells.lib $library/$pads.lib]
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend liberty $sram/${macro}_$memories.lib
  }
  foreach file $liberty {
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
foreach corner [dict keys $views] {
  set spef [glob -nocomplain $::env(HANDOFF_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    puts "handoff reference: FAIL, [llength $spef] $corner SPEF files in $::env(HANDOFF_PARASITICS)"
    exit 1
  }
  read_spef -corner $corner [lindex $spef 0]
}

# Read the project's constraints as signoff does, with the tree built, and take the pin that each mean arrival chose
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
  puts "handoff reference: FAIL, [file tail $::env(HANDOFF_SDC)] chose no reference pin"
  exit 1
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key match clock pin
  puts "handoff reference: $clock=$pin"
}
