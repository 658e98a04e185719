# Clock insertion and skew at one corner

# One corner a session, since with several loaded a block's view and generated clocks mix them
set corner $::env(REPORT_CORNER)
set ::env(CORNERS) $corner
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

# Parasitics of the stage: placement estimate, global routes or the final extraction
switch $::env(REPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
    estimate_parasitics -placement
  }
  global_route {
    read_global_route_segments $::env(LEVEL_DIR)/$::env(REPORT_STAGE).segments
    estimate_parasitics -global_routing
  }
  extracted { read_spef $::env(LEVEL_DIR)/final.spef }
}

# Clock tree latency of a hardened block, from its timing view at this corner
proc block_latency {cell} {
  foreach lib $::env([string toupper $::env(REPORT_CORNER)]_LIB_FILES) {
    if {[string match *$cell* [file tail $lib]]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set latency {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-\\d.\]+)\"\\)" $text match value
        lappend latency $value
      }
      return $latency
    }
  }
  return {0 0}
}

# Late arrival of the rising edge at every register, latch and macro clock pin that only this clock
# reaches, rising-edge registers only, a hardened block's registers through its own latency. The
# spread of these is the skew, and the early arrival of the same pins gives the spread with the derates.
# The slew is the largest at these pins.
set report_file $::env(LEVEL_DIR)/$::env(REPORT_STAGE)_clock_$corner.rpt
set report [open $report_file w]
puts $report [format "%-12s %-6s %6s %8s %8s %8s %8s %8s %8s %8s %s" clock corner sinks min_ns max_ns skew_ns \
  ocv_skew_ns reg_slew sram_slew blk_slew "earliest, latest"]
foreach clock $::env(CTS_REPORT_CLOCKS) {
  set late {}
  set early {}
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {[lmap c [get_property $pin clocks] {get_name $c}] eq $clock} {
      lappend pins $pin
    }
  }
  foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {![string match sg13g2_* $ref] && ![string match bondpad* $ref]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[lmap c [get_property $pin clocks] {get_name $c}] eq $clock} {
          lappend pins $pin
        }
      }
    }
  }
  set slews {register 0.0 sram 0.0 block 0.0}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    set ref [get_property $cell ref_name]

    # Register clock pins apart from SRAM and block pins, since signoff's slew limit reads the first
    set kind [expr {[string match sg13g2_* $ref] ? "register" : ([string match RM_* $ref] ? "sram" : "block")}]
    dict set slews $kind [expr {max([dict get $slews $kind], [get_property $pin slew_max_rise], \
      [get_property $pin slew_max_fall])}]
    if {![string match sg13g2_* $ref] && ![string match RM_* $ref]} {
      lassign [block_latency $ref] low high
      lappend late [list [expr {$max + $low}] $name] [list [expr {$max + $high}] $name]
      lappend early [list [expr {$min + $low}] $name]
    } else {
      lappend late [list $max $name]
      lappend early [list $min $name]
    }
  }
  if {[llength $late] == 0} {
    puts $report [format "%-12s %-6s no clock pins" $clock $corner]
    continue
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  set low [lindex $late 0 0]
  set high [lindex $late end 0]
  puts $report [format "%-12s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8.0f %8.0f %8.0f %s, %s" $clock $corner \
    [llength $early] $low $high [expr {$high - $low}] [expr {$high - [lindex $early 0 0]}] \
    [expr {1000 * [dict get $slews register]}] [expr {1000 * [dict get $slews sram]}] \
    [expr {1000 * [dict get $slews block]}] [lindex $late 0 1] [lindex $late end 1]]
}
close $report
puts [exec cat $report_file]

# Tree power on the workload, at the typical corner only. An activity file that signoff wrote from the
# top-level testbench (CLOCK_POWER_ACTIVITY) gives every pin whose name it knows. Buffers with new names
# take the activity of their subtree's source, which is the clock port or, below a clock gate, the gate's
# output. The workload holds the register file's gates closed, and at the clock's own activity their
# subtrees would count in full, so without a file the gates named in CLOCK_POWER_CLOSED_GATES count as closed.
if {$corner eq "typ"} {
  namespace eval ::so {}
  set activity_file [expr {[info exists ::env(CLOCK_POWER_ACTIVITY)] ? $::env(CLOCK_POWER_ACTIVITY) : ""}]
  if {$activity_file ne ""} {
    if {![file readable $activity_file]} {
      error "no activity file $activity_file"
    }

    # Read the file's table alone: its own loop over every pin of the design takes minutes
    set file [open $activity_file]
    foreach line [split [read $file] \n] {
      if {[string match {set "::so::activity(*} $line]} {
        eval $line
      }
    }
    close $file
    if {![array exists ::so::activity]} {
      error "no pin activity in $activity_file"
    }
    set activity_source "activity from $activity_file"
  } else {
    set activity_source "clock activity, subtrees below the gates that the workload holds closed left out"
  }
  proc matches_any {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }
  proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }

  # Set a pin's activity from the file, or else from its subtree's source, and return it. Reading an
  # activity back from the tool would propagate activity over the whole design after every change.
  proc take_activity {pin source} {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      set source $::so::activity($name)
    }
    sta::set_power_pin_activity $pin {*}$source
    return $source
  }
  proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # Trace each clock from its pad through buffers, clock gates and the functional input of test muxes
  set classes {}
  set members [dict create]
  foreach clock $::env(CTS_REPORT_CLOCKS) {
    # A chip's clock starts at its input pad, a block's at its port
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set port_net [[$block findBTerm [get_full_name $port]] getNet]
    set activity [list [expr {2e9 / [get_property [get_clocks $clock] period]}] 0.5]
    set pending {}
    foreach iterm [$port_net getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set output [output_iterm [$iterm getInst]]
        lappend pending [list [$output getNet] "$clock tree" [take_activity [sta_pin $output] $activity]]
      }
    }
    if {[llength $pending] == 0} {
      set name [string map {\\ {} / .} [get_full_name $port]]
      if {[info exists ::so::activity($name)]} {
        set activity $::so::activity($name)
      }
      lappend pending [list $port_net "$clock tree" $activity]
    }
    if {[llength $pending] != 1} {
      error "clock $clock: [llength $pending] input pads on port [get_full_name $port]"
    }
    lappend classes "$clock tree" "$clock gated tree" "$clock dummy loads"
    set seen {}
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] net label source
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [$net getName] in $seen} {
        continue
      }
      lappend seen [$net getName]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [output_iterm $inst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          take_activity [sta_pin $iterm] $source
          if {$output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} {
            dict lappend members [string map {tree "dummy loads" "gated " ""} $label] [$inst getName]
            continue
          }
          take_activity [sta_pin $output] $source
          dict lappend members $label [$inst getName]
          lappend pending [list [$output getNet] $label $source]
        } elseif {$master eq $::env(CLOCK_GATE_CELL) && [[$iterm getMTerm] getName] eq "CLK"} {
          set closed $source
          if {$activity_file eq "" && [info exists ::env(CLOCK_POWER_CLOSED_GATES)] && \
              [matches_any [$inst getName] $::env(CLOCK_POWER_CLOSED_GATES)]} {
            set closed {0 0}
          }
          lappend pending [list [$output getNet] "$clock gated tree" [take_activity [sta_pin $output] $closed]]
        } elseif {[string match sg13g2_mux2* $master] && \
            [[$iterm getMTerm] getName] eq $::env(CLOCK_TEST_FUNCTIONAL_PIN)} {
          lappend pending [list [$output getNet] $label [take_activity [sta_pin $output] $source]]
        }
      }
    }
  }

  # Sum each class's internal, switching and leakage power
  set power_file $::env(LEVEL_DIR)/$::env(REPORT_STAGE)_clock_power.rpt
  set power_report [open $power_file w]
  puts $power_report "Clock tree power at $corner, $::env(REPORT_PARASITICS) parasitics, $activity_source"
  puts $power_report [format "%-26s %6s %10s %10s %10s" class cells internal_mw switching_mw total_mw]
  set all 0.0
  set count 0
  foreach class $classes {
    set sums {0.0 0.0 0.0 0.0}
    set names [expr {[dict exists $members $class] ? [dict get $members $class] : {}}]
    foreach name $names {
      set power [sta::instance_power [get_cells $name] [sta::cmd_scene]]
      set sums [lmap sum $sums value $power {expr {$sum + $value}}]
    }
    if {[llength $names] == 0} {
      continue
    }
    puts $power_report [format "%-26s %6d %10.3f %10.3f %10.3f" $class [llength $names] \
      [expr {1e3 * [lindex $sums 0]}] [expr {1e3 * [lindex $sums 1]}] [expr {1e3 * [lindex $sums 3]}]]
    set all [expr {$all + [lindex $sums 3]}]
    incr count [llength $names]
  }
  puts $power_report [format "%-26s %6d %10s %10s %10.3f" "all clock trees" $count "" "" [expr {1e3 * $all}]]
  close $power_report
  puts [exec cat $power_file]
}
