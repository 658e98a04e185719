# Hand-off timing report of one level, mode and corner

set level $::env(HANDOFF_LEVEL)
set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set report_file $::env(HANDOFF_REPORT)

proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

source [file join [file dirname [info script]] handoff_load.tcl]

# Count the drivers left without parasitics. A port's net joins the bond pad to the pad cell by abutment and has
# no wire, and an output that drives no cell with a timing view needs none.
set unannotated {}
set ports 0
set partial 0
foreach line [split [capture report_parasitic_annotation -report_unannotated] "\n"] {
  regexp {Found (\d+) partially unannotated drivers} $line match partial
  if {![regexp {^ (\S+)$} $line match name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    incr ports
    continue
  }
  set loads [$pin net]
  set timed 0
  if {$loads ne "NULL"} {
    set pins [$loads pin_iterator]
    while {[$pins has_next]} {
      set load [$pins next]
      if {$load ne $pin && [$load is_load] && ([$load is_top_level_port] || [$load liberty_port] ne "NULL")} {
        incr timed
      }
    }
    $pins finish
  }
  if {$timed} {
    lappend unannotated $name
  }
}
puts "handoff timing: [llength $unannotated] drivers with timed loads lack parasitics"

# Mode constraints, as delivered
read_sdc $::env(HANDOFF_SDC)
puts "handoff timing: $level $mode $corner, [llength [all_registers]] registers, [llength [all_clocks]] clocks"

set report [open $report_file w]
puts $report "# $::env(HANDOFF_HEADER)"
puts $report "Timing of $level in mode $mode at the $corner corner ([string map {sg13g2_stdcell_ {}} $cells])"
puts $report ""

# Name the inputs by file alone, so that the header does not depend on where the build folder is or on whether
# build/ is a link
puts $report "Netlist:      [file tail $::env(HANDOFF_NETLIST)]"
puts $report "Parasitics:   [file tail $::env(HANDOFF_SPEF)]"
puts $report "Constraints:  [file tail $::env(HANDOFF_SDC)]"
puts $report "Views:        [join [lmap file $liberty {file tail $file}] {, }]"
puts $report "Annotation:   [llength $unannotated] drivers with timed loads and $partial in part lack parasitics,\
  and $ports ports have no wire"
foreach name [lrange $unannotated 0 9] {
  puts $report "  no parasitics: $name"
}

# Worst and total slack
puts $report ""
puts $report "Summary"
puts $report [format "%-6s %10s %12s %10s" check "WNS (ns)" "TNS (ns)" "failing"]
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max -1e-6]]
  puts $report [format "%-6s %10.3f %12.3f %10d" $check $worst $total $failing]
  puts "handoff timing: $level $mode $corner $check WNS [format %.3f $worst] ns"
}

# Worst endpoints and path
# The first report only sets the format of the traced path.
capture report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
foreach {check side} {setup max hold min} {
  puts $report ""
  puts $report "Worst $check endpoints"
  puts $report [format "%10s  %-12s %-56s %s" "slack (ns)" clock startpoint endpoint]
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 9] {
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    puts $report [format "%10.3f  %-12s %-56s %s" [get_property $path_end slack] $clock \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  if {[llength $ends] > 0} {
    puts $report ""
    puts $report "Worst $check path"
    puts -nonewline $report [capture sta::report_path_end [lindex $ends 0]]
  }
}

# Time each port against its budget: the plain delay bound where the constraints set one, else the external
# delay of the port's worst path. An output's delay is given with the sign of the constraint, which the report
# subtracts from the required time.
proc port_budget {text direction} {
  if {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+(max_delay|min_delay)} $text match delay kind]} {
    return "$kind [format %.3f $delay]"
  }
  if {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+[v^]?\s*(input|output) external delay} $text match delay kind]} {
    if {$kind eq "output" && $delay != 0} {
      set delay [expr {-$delay}]
    }
    return "external [format %.3f $delay]"
  }
  return "-"
}

puts $report ""
puts $report "Ports"
puts $report [format "%-18s %-4s %-14s %-16s %10s %-14s %-16s %10s" port dir "setup clock" "setup budget" \
  "setup (ns)" "hold clock" "hold budget" "hold (ns)"]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
foreach {name port} [concat {*}[lsort -dictionary -index 0 [lmap port [concat [all_inputs] [all_outputs]] {
    list [get_full_name $port] $port}]]] {
  set direction [expr {[lsearch -exact [all_inputs] $port] >= 0 ? "in" : "out"}]
  set side_flag [expr {$direction eq "in" ? "-from" : "-to"}]
  set row [list $name $direction]
  set held [sta::pin_case_logic_value [sta::get_port_pin $port]]
  foreach side {max min} {
    if {[dict exists $clock_ports $name]} {
      lappend row [dict get $clock_ports $name] "clock source" -
      continue
    }
    if {$held in {0 1}} {
      lappend row - "held at $held" -
      continue
    }
    set ends [find_timing_paths $side_flag $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend row - - -
      continue
    }
    # Take the figures before the next report, which frees the path ends
    set path_end [lindex $ends 0]
    set slack [format %.3f [get_property $path_end slack]]
    set clock [get_property $path_end [expr {$direction eq "in" ? "startpoint_clock" : "endpoint_clock"}]]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    set text [capture report_checks $side_flag $port -path_delay $side -format full -digits 3]
    lappend row $clock [port_budget $text $direction] $slack
  }
  puts $report [format "%-18s %-4s %-14s %-16s %10s %-14s %-16s %10s" {*}$row]
}
puts $report ""
puts $report "End of report"
close $report
puts "handoff timing: wrote $report_file"
