# Reference pins of the partition's port budgets

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] handoff_load.tcl]

# Read the project's constraints as signoff does, with the tree built, and take the pin that each mean arrival chose
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
  puts "handoff reference: FAIL, [file tail $::env(HANDOFF_SDC)] chose no reference pin"
  exit 1
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "handoff reference: $corner $clock=$pin"
}
