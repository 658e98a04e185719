# Hold slack at the SRAM input pins

# One corner a session, as sign-off times them
set corner $::env(REPORT_CORNER)
set ::env(CORNERS) $corner
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
# Parasitics: one file, or a folder with one file a corner, named from the corner as sign-off names them
set spef $::env(REPORT_SPEF)
if {[file isdirectory $spef]} {
  set files [glob -nocomplain $spef/${corner}_*.spef]
  if {[llength $files] != 1} {
    error "[llength $files] parasitics files for $corner in $spef"
  }
  set spef [lindex $files 0]
}
read_spef $spef

# Worst hold of each pin group of each SRAM
set mode $::env(REPORT_MODE)
set report_file $::env(REPORT_FILE)
set report [open $report_file w]
puts $report [format "%-18s %-9s %-6s %-5s %9s  %s" sram group mode corner hold_ns endpoint]
set worst {}
foreach inst [lsort [lmap inst [$block getInsts] {expr {[string match RM_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]] {
  set sram [lindex [split $inst /] 0]
  foreach {group patterns} $::env(SRAM_PIN_GROUPS) {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $inst/$pattern]
    }
    if {[llength $pins] == 0} {
      error "no pins $patterns on $inst"
    }
    set path [find_timing_paths -to $pins -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path] == 0} {
      puts $report [format "%-18s %-9s %-6s %-5s %9s" $sram $group $mode $corner untimed]
      continue
    }
    set slack [get_property $path slack]
    puts $report [format "%-18s %-9s %-6s %-5s %9.3f  %s" $sram $group $mode $corner $slack \
      [get_full_name [get_property $path endpoint]]]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
}
dict for {group slack} $worst {
  puts $report [format "%-18s %-9s %-6s %-5s %9.3f" worst $group $mode $corner $slack]
}
close $report
puts [exec cat $report_file]
