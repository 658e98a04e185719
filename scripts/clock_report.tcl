# clk_core insertion delay and skew over both levels, clock-pin slew of the top
#
# Run with: sta -no_init -no_splash -exit scripts/clock_report.tcl
# CLOCK_TOP and CLOCK_PARTITION name placid_rip's and sort_network's netlists (.v) or databases (.odb),
# by default build/placid_rip/final.odb and build/sort_network/final.odb. CLOCK_TOP_SPEF and
# CLOCK_PARTITION_SPEF name folders holding one SPEF a corner (CORNER*.spef); without them wires are not counted.

set root [file normalize [file join [file dirname [info script]] ..]]
set corners {slow typ fast}
set clock clk_core
set insertion_limit 3.5
set skew_limit 0.6
set slew_corner typ

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return $default
}

proc finish {verdict message} {
  puts "clock_report: $verdict, $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set top [setting CLOCK_TOP $root/build/placid_rip/final.odb]
set partition [setting CLOCK_PARTITION $root/build/sort_network/final.odb]
set top_spef [setting CLOCK_TOP_SPEF ""]
set partition_spef [setting CLOCK_PARTITION_SPEF ""]
set work [setting CLOCK_REPORT_BUILD $root/build/own_checks/clock_report]

# Register clock-pin slew limit at the typical corner, in ps
set slew_limit 150
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
}
if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
  finish FAIL "CLOCK_SLEW_LIMIT_PS is '$slew_limit', not a slew in ps"
}

# SPEF of one corner in a folder
proc spef_of {folder corner} {
  set found [lsort [glob -nocomplain -directory $folder ${corner}*.spef]]
  if {[llength $found] != 1} {
    finish FAIL "[llength $found] SPEF files for the $corner corner in $folder"
  }
  return [lindex $found 0]
}

if {![info exists ::env(CLOCK_CORNER)]} {
  # Write netlists from databases, leaving out cells without signal pins and bond pads
  file mkdir $work
  foreach name {top partition} {
    set design [set $name]
    if {![file exists $design]} {
      finish FAIL "no file $design"
    }
    if {[file extension $design] eq ".odb"} {
      puts "clock_report: netlist of $design"
      set script [open $work/$name.tcl w]
      puts $script {
        read_db $::env(NETLIST_SOURCE)
        set physical {}
        foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
          set signals 0
          foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
          }
          if {!$signals || [string match COVER* [$master getType]]} {
            lappend physical [$master getName]
          }
        }
        write_verilog -remove_cells $physical $::env(NETLIST_TARGET)
      }
      close $script
      set ::env(NETLIST_SOURCE) $design
      set ::env(NETLIST_TARGET) $work/$name.v
      if {[catch {exec openroad -no_init -no_splash -exit $work/$name.tcl > $work/$name.log 2>@1}]} {
        finish FAIL "cannot write a netlist from $design (see $work/$name.log)"
      }
      set $name $work/$name.v
    }
  }
  foreach folder [list $top_spef $partition_spef] {
    if {$folder ne "" && ![file isdirectory $folder]} {
      finish FAIL "no SPEF folder $folder"
    }
  }
  if {$top_spef eq "" || $partition_spef eq ""} {
    puts "clock_report: note, no SPEF for both levels, so wires are not counted"
  }

  # Measure each corner in a session of its own
  set results {}
  set slews {}
  set tree ""
  set detail "no tree line"
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_TOP) $top
    set ::env(CLOCK_PARTITION) $partition
    catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output
    puts $output
    if {[regexp -line {^clock_report: FAIL, (.*)$} $output match reason]} {
      finish FAIL "at the $corner corner, $reason"
    }
    if {![regexp -line {^clock_report: corner (\S+) sinks (\d+) insertion (\S+) skew (\S+)$} $output \
        match name sinks insertion skew] || $name ne $corner} {
      finish FAIL "the $corner corner gave no figures"
    }
    regexp -line {^clock_report: tree (\S+), (.*)$} $output match tree detail
    dict set results $corner [list $sinks $insertion $skew]

    # Collect the clock-pin slew of each group
    set pattern {^clock_report: slew (\S+) (\S+) pins (\d+) rise (\S+) fall (\S+) limit (\S+) over (\d+) worst (\S+)$}
    foreach {match name group pins rise fall limit over pin} [regexp -all -line -inline $pattern $output] {
      if {$name eq $corner} {
        dict set slews $corner $group [list $pins $rise $fall $limit $over $pin]
      }
    }
    foreach group {registers SRAM partition} {
      if {![dict exists $slews $corner $group]} {
        finish FAIL "the $corner corner gave no clock-pin slew of the $group group"
      }
    }
  }

  # Judge the corners
  puts [format "clock_report: %-6s %6s %14s %9s" corner sinks "insertion ns" "skew ns"]
  set misses {}
  dict for {corner figures} $results {
    lassign $figures sinks insertion skew
    puts [format "clock_report: %-6s %6d %14.3f %9.3f" $corner $sinks $insertion $skew]
    if {$insertion > $insertion_limit} {
      lappend misses "insertion [format %.3f $insertion] ns at $corner"
    }
    if {$skew > $skew_limit} {
      lappend misses "skew [format %.3f $skew] ns at $corner"
    }
  }

  # Judge register clock pins at typical, and every group against its Liberty limits
  puts [format "clock_report: %-6s %-22s %5s %8s %8s %11s %5s  %s" corner group pins "rise ps" "fall ps" \
    "Liberty ps" over "worst at"]
  dict for {corner groups} $slews {
    dict for {group figures} $groups {
      lassign $figures pins rise fall limit over pin
      puts [format "clock_report: %-6s %-22s %5d %8.1f %8.1f %11s %5d  %s" $corner $group $pins $rise $fall $limit $over \
        $pin]
      if {$over > 0 && [dict exists {registers register SRAM SRAM partition partition} $group]} {
        set noun [dict get {registers register SRAM SRAM partition partition} $group]
        lappend misses "$over of $pins $noun clock pins over their Liberty limit at $corner"
      }
    }
  }
  lassign [dict get $slews $slew_corner registers] pins rise fall
  set register_slew [expr {max($rise, $fall)}]
  if {$register_slew > $slew_limit} {
    lappend misses "register clock-pin slew [format %.1f $register_slew] ps at $slew_corner"
  }

  if {$tree eq "none"} {
    finish FAIL "no clock tree is built ($detail)"
  }
  if {$tree ne "built"} {
    lappend misses "a partial clock tree ($detail)"
  }
  if {[llength $misses]} {
    finish FAIL "[join $misses {, }] (limits $insertion_limit ns insertion, $skew_limit ns skew,\
      $slew_limit ps register clock-pin slew at $slew_corner)"
  }
  finish PASS "insertion at most $insertion_limit ns and skew at most $skew_limit ns at every corner,\
    register clock-pin slew [format %.1f $register_slew] ps at $slew_corner (at most $slew_limit ps),\
    every clock pin within its Liberty limit"
}

# One corner: views, netlists, parasitics and the functional constraints
set corner $::env(CLOCK_CORNER)
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells pads memories
set standard_cells $library/$cells.lib
read_liberty $standard_cells
read_liberty $library/$pads.lib
set macro_views {}
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  dict set macro_views $macro $sram/${macro}_$memories.lib
  read_liberty [dict get $macro_views $macro]
}
read_verilog $::env(CLOCK_PARTITION)
read_verilog $::env(CLOCK_TOP)
link_design placid_rip
if {$top_spef ne "" && $partition_spef ne ""} {
  read_spef [spef_of $top_spef $corner]
  read_spef -path u_sort_network [spef_of $partition_spef $corner]
}
set ::clock_tree_built 1
read_sdc $root/constraints/placid_rip_func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Arrival of the rising clk_core edge at each register and SRAM clock pin, early and late
set sinks {}
set untreed 0
set depths {}
foreach pin [all_registers -clock_pins] {
  if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    finish FAIL "no $clock arrival at [get_full_name $pin]"
  }
  set buffers 0
  foreach step [$late pins] {
    if {![get_property $step is_port] && [get_property $step direction] eq "output" &&
        [regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_cells -of_objects $step] ref_name]]} {
      incr buffers
    }
  }
  if {$buffers == 0} {
    incr untreed
  }
  dict incr depths $buffers
  dict set sinks [get_full_name $pin] [list [expr {[$early arrival] * 1e9}] [expr {[$late arrival] * 1e9}]]
}
if {![dict size $sinks]} {
  finish FAIL "$clock reaches no register"
}

# Insertion is the latest late arrival, skew the spread of the arrivals midway between early and late
set insertion 0.0
set earliest ""
set latest ""
set groups {}
dict for {pin times} $sinks {
  lassign $times early late
  set middle [expr {($early + $late) / 2}]
  set insertion [expr {max($insertion, $late)}]
  if {$earliest eq "" || $middle < [lindex $earliest 1]} {
    set earliest [list $pin $middle]
  }
  if {$latest eq "" || $middle > [lindex $latest 1]} {
    set latest [list $pin $middle]
  }
  set group [expr {[string match u_sort_network/* $pin] ? "sort_network" : [string match *_CLK $pin] ? "SRAM" : "top"}]
  dict lappend groups $group $middle
}
dict for {group values} $groups {
  puts [format "clock_report: %s %-12s %5d clock pins, arrival %.3f to %.3f ns" $corner $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "clock_report: %s earliest %.3f ns at %s" $corner [lindex $earliest 1] [lindex $earliest 0]]
puts [format "clock_report: %s latest %.3f ns at %s" $corner [lindex $latest 1] [lindex $latest 0]]
set counts [lmap {buffers count} [lsort -integer -stride 2 -index 0 $depths] {format "%d through %d" $count $buffers}]
puts "clock_report: $corner clock pins by buffers and inverters on the way: [join $counts {, }]"
if {$untreed == [dict size $sinks]} {
  puts "clock_report: tree none, all [dict size $sinks] clock pins hang on the pad without a buffer"
} elseif {$untreed} {
  puts "clock_report: tree partial, $untreed of [dict size $sinks] clock pins have no buffer on the way"
} else {
  puts "clock_report: tree built, every clock pin has a buffer on the way"
}
puts [format "clock_report: corner %s sinks %d insertion %.4f skew %.4f" $corner [dict size $sinks] $insertion \
  [expr {[lindex $latest 1] - [lindex $earliest 1]}]]

# Clock-pin slew: register and latch clock pins of the top on every clock, SRAM clock pins, and the partition's
# clock pin. The partition is read as a netlist, so its pin is measured at the cells that clk_core drives inside it.
set slew_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_sort_network/* $name]} {
    continue
  }
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {[dict exists $macro_views $reference]} {
    lappend slew_pins $pin SRAM [dict get $macro_views $reference]
    continue
  }
  lappend slew_pins $pin registers $standard_cells
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {![llength $clocks]} {
    set clocks unclocked
  }
  foreach domain $clocks {
    lappend slew_pins $pin registers:$domain $standard_cells
  }
}
set partition_pin [get_pins -quiet u_sort_network/clk_core]
if {![llength $partition_pin]} {
  finish FAIL "no clock pin u_sort_network/clk_core"
}
set connected [$partition_pin connected_pin_iterator]
while {[$connected has_next]} {
  set pin [$connected next]
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input" &&
      [string match u_sort_network/* [get_full_name $pin]]} {
    lappend slew_pins $pin partition $standard_cells
  }
}
$connected finish

# Attributes and child groups directly inside the Liberty group that opens at a brace
proc liberty_group {text open} {
  set attributes ""
  set children {}
  set depth 0
  set start [expr {$open + 1}]
  set position $start
  while {[regexp -start $position -indices {[{}]} $text brace]} {
    set index [lindex $brace 0]
    set position [expr {$index + 1}]
    if {[string index $text $index] eq "\{"} {
      if {$depth == 0} {
        set chunk [string range $text $start [expr {$index - 1}]]
        set cut [string last ";" $chunk]
        append attributes [string range $chunk 0 $cut]
        lappend children [string trim [string range $chunk [expr {$cut + 1}] end]] $index
      }
      incr depth
    } elseif {$depth == 0} {
      append attributes [string range $text $start [expr {$index - 1}]]
      return [list $attributes $children]
    } else {
      incr depth -1
      if {$depth == 0} {
        set start $position
      }
    }
  }
  finish FAIL "unbalanced braces in a Liberty file"
}

# Liberty limit of a pin in ps and where it was read: the pin's max_transition, else the library default
proc liberty_limit {file cell pin} {
  if {![info exists ::liberty_text($file)]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} ::liberty_text($file)
  }
  set text $::liberty_text($file)
  set unit 1000.0
  if {[regexp {\mtime_unit\s*:\s*"?(\d+)(ns|ps)"?} $text match scale base]} {
    set unit [expr {$scale * ($base eq "ps" ? 1.0 : 1000.0)}]
  }
  if {![regexp -indices "\\mcell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} {
    finish FAIL "no cell $cell in [file tail $file]"
  }
  lassign [liberty_group $text [string first "\{" $text [lindex $found 1]]] attributes children
  set pin_attributes ""
  foreach {header open} $children {
    if {[regexp "\\mpin\\s*\\(\\s*\"?$pin\"?\\s*\\)$" $header]} {
      set pin_attributes [lindex [liberty_group $text $open] 0]
    }
  }
  if {$pin_attributes eq ""} {
    finish FAIL "no pin $pin of $cell in [file tail $file]"
  }
  set number {"?([-+0-9.eE]+)"?}
  if {[regexp "\\mmax_transition\\s*:\\s*$number" $pin_attributes match value]} {
    return [list [expr {$value * $unit}] "max_transition of $cell/$pin in [file tail $file]"]
  }
  if {[regexp "\\mdefault_max_transition\\s*:\\s*$number" $text match value]} {
    return [list [expr {$value * $unit}] "default_max_transition of [file tail $file]"]
  }
  return [list none "no limit for $cell/$pin in [file tail $file]"]
}

# Worst rise and fall slew of each group, and the pins over their Liberty limit
set limits {}
set slew_groups {}
foreach {pin group file} $slew_pins {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set key $cell/[get_property $pin lib_pin_name]
  if {![dict exists $limits $key]} {
    dict set limits $key [liberty_limit $file $cell [get_property $pin lib_pin_name]]
    lassign [dict get $limits $key] limit source
    set shown [expr {$limit eq "none" ? "none" : [format "%.1f ps" $limit]}]
    puts "clock_report: $corner limit $key $shown, $source"
  }
  set limit [lindex [dict get $limits $key] 0]
  set slew {}
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {![string is double -strict $value] || [string match -nocase *inf* $value] || $value <= 0} {
      finish FAIL "no $edge slew at $name"
    }
    lappend slew [expr {$value * 1000.0}]
  }
  lassign $slew rise fall
  set worst [expr {max($rise, $fall)}]
  if {![dict exists $slew_groups $group]} {
    dict set slew_groups $group [dict create pins 0 rise 0.0 fall 0.0 worst -1.0 at "" limit none over 0]
  }
  set figures [dict get $slew_groups $group]
  dict incr figures pins
  dict set figures rise [expr {max([dict get $figures rise], $rise)}]
  dict set figures fall [expr {max([dict get $figures fall], $fall)}]
  if {$worst > [dict get $figures worst]} {
    dict set figures worst $worst
    dict set figures at $name
  }
  if {$limit ne "none"} {
    if {[dict get $figures limit] eq "none" || $limit < [dict get $figures limit]} {
      dict set figures limit $limit
    }
    if {$worst > $limit} {
      dict incr figures over
      if {[dict get $figures over] <= 5} {
        puts [format "clock_report: %s %s over %.1f ps at %s, %.1f ps" $corner $group $limit $name $worst]
      }
    }
  }
  dict set slew_groups $group $figures
}
foreach group {registers SRAM partition} {
  if {![dict exists $slew_groups $group]} {
    finish FAIL "no clock pin in the $group group"
  }
}
foreach group [concat registers [lsort [lsearch -all -inline [dict keys $slew_groups] registers:*]] SRAM partition] {
  set figures [dict get $slew_groups $group]
  dict with figures {
    set shown [expr {$limit eq "none" ? "none" : [format %.1f $limit]}]
    puts [format "clock_report: slew %s %s pins %d rise %.1f fall %.1f limit %s over %d worst %s" $corner $group $pins \
      $rise $fall $shown $over $at]
  }
}
