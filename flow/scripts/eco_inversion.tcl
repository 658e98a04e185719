# Image inversion ECO on the routed top

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

set report [open $::env(LEVEL_DIR)/eco_inversion.rpt w]
proc note {text} {
  puts "ECO: $text"
  puts $::report $text
}

# Database names escape the brackets of bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc db_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "no driven net $name in the start database"
  }
  return $net
}

# Exactly one instance whose name starts with a prefix, brackets escaped as in the database
proc inst_by_prefix {prefix} {
  set prefix [db_name $prefix]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances start with $prefix"
  }
  return [lindex $found 0]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# Global routes to update as nets change
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set slack_before [format "setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental

# Read the module's netlist: its cells with their pins and nets. Every connection must go through a cell,
# since a direct assignment would join two nets of the design.
set channel [open $::env(ECO_NETLIST)]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} {
  error "$::env(ECO_NETLIST) holds an assignment"
}
proc netlist_name {name} {
  return [string trim [string trimleft [string trim $name] "\\"]]
}
set cells {}
foreach {all master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    if {[string trim $net] ne ""} {
      dict set pins $pin [netlist_name $net]
    }
  }
  lappend cells [list [netlist_name $name] $master $pins]
}
note "module netlist: [llength $cells] cells from [file tail $::env(ECO_NETLIST)]"

# Nets of the design that the module's inputs join. The clock and reset come from the spare flip-flops,
# which the spare stage tied to the core clock and reset.
set input_nets {
  register_address u_spi_regs/u_registers/address
  register_write u_spi_regs/u_registers/write_strobe
  register_read u_spi_regs/u_registers/read_strobe
  register_data u_spi_regs/u_registers/data
  fill_line_valid fill_line_valid
  fill_line_ready fill_line_ready
  fill_line_beam fill_line_beam
  lb_write_beam lb_write_beam
  lb_write_data lb_write_data
}
set top_outputs {lb_write_image polarity_read}

# Line-reader pins that take the inverted word: in the logic before each lb_wdata register, the pin nearest
# the register on the span fill's word bit or on a buffer or hold delay cell of it. A repair buffer of the bit
# may also feed the span fill's own logic, and a hold cell a scan link, so its input must keep the plain word.
proc buffered_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      foreach output [signal_iterms $inst OUTPUT] {
        if {[$output getNet] ne "NULL"} {
          lappend found {*}[buffered_nets [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc cone_pins {iterm nets depth} {
  if {[$iterm getNet] in $nets} {
    return [list $iterm]
  }
  if {$depth == 0 || [$iterm getNet] eq "NULL"} {
    return {}
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [is_flop [[$driver getInst] getMaster]]} {
    return {}
  }
  set found {}
  foreach input [signal_iterms [$driver getInst] INPUT] {
    lappend found {*}[cone_pins $input $nets [expr {$depth - 1}]]
  }
  return [lsort -unique $found]
}

# Check that a pin's gate feeds the register alone, so that moving the pin changes nothing else
proc feeds_only {iterm flop} {
  set inst [$iterm getInst]
  if {$inst eq $flop} {
    return 1
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set outputs [signal_iterms $inst OUTPUT]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      return 0
    }
    set loads {}
    foreach load [[[lindex $outputs 0] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    if {$inst eq $flop} {
      return 1
    }
  }
  return 0
}

set moved_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  set flop [inst_by_prefix "u_line_reader/lb_wdata\[$bit\]\$"]
  set pins [cone_pins [$flop findITerm D] [buffered_nets [db_net "lb_write_data\[$bit\]"]] 3]
  if {[llength $pins] != 1} {
    error "[llength $pins] pins of lb_write_data\[$bit\] feed [$flop getName]"
  }
  # Take a buffer that would be left without a load along with the pin
  set pin [lindex $pins 0]
  while {[[$pin getNet] getName] ne [[db_net "lb_write_data\[$bit\]"] getName]} {
    set loads [lsearch -all -inline -not [lmap load [[$pin getNet] getITerms] {expr {[$load isInputSignal] ? $load : ""}}] {}]
    if {[llength $loads] != 1} {
      break
    }
    set pin [lindex [signal_iterms [[[$pin getNet] getFirstOutput] getInst] INPUT] 0]
  }
  set pins [list $pin]
  if {![feeds_only [lindex $pins 0] $flop]} {
    error "the gate of [[[lindex $pins 0] getInst] getName] feeds more than [$flop getName]"
  }
  dict set moved_pins "lb_write_image\[$bit\]" [lindex $pins 0]
}

# Read-data registers of the four low bits, whose D input gets the polarity bits OR-ed in
set read_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend read_flops [inst_by_prefix "u_spi_regs/u_registers/read_data\[$bit\]\$"]
}

# Unused spares by type: outputs open, inputs on the spare ties, the core clock or the core reset
set spares {}
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    continue
  }
  set unused 1
  foreach iterm [signal_iterms $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      set unused 0
    }
  }
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {CLK RESET_B} && ($net eq "NULL" || ![string match $::env(SPARE_PREFIX)low_* [$net getName]])} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
foreach master [lsort [dict keys $spares]] {
  note [format "spares free at the start: %-18s %d" $master [llength [dict get $spares $master]]]
}

# Spare flip-flops must hang on the core clock tree and the core reset: follow the buffers up to the root
proc root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set clock_root [find_net $::env(SPARE_CLOCK)]
set reset_root [find_net $::env(SPARE_RESET)]
foreach inst [dict get $spares sg13g2_sdfrbp_1] {
  if {[root_net [[$inst findITerm CLK] getNet]] ne $clock_root} {
    error "spare [$inst getName] is not on the tree of $::env(SPARE_CLOCK)"
  }
  if {[root_net [[$inst findITerm RESET_B] getNet]] ne $reset_root} {
    error "spare [$inst getName] is not reset from $::env(SPARE_RESET)"
  }
}

# Anchors of each module net: the design's pins that it joins
proc anchor_points {name} {
  global input_nets moved_pins read_flops anchors
  set points {}
  if {[dict exists $anchors $name]} {
    set points [dict get $anchors $name]
  }
  if {[regexp {^(\w+)(\[\d+\])?$} $name -> base bit] && [dict exists $input_nets $base]} {
    lappend points [inst_centre [[[db_net [dict get $input_nets $base]$bit] getFirstOutput] getInst]]
  } elseif {[dict exists $moved_pins $name]} {
    lappend points [inst_centre [[dict get $moved_pins $name] getInst]]
  } elseif {[regexp {^polarity_read\[(\d)\]$} $name -> bit]} {
    lappend points [inst_centre [lindex $read_flops $bit]]
  }
  return $points
}

# New cell in place of the fill cells nearest a point, when no spare is left
proc place_new {name master point} {
  global block
  set inst [odb::dbInst_create $block $master [db_name $name]]
  place_in_fill $inst $point
  return $inst
}

# Take a cell from the nearest unused spare of its type, or a new one
set used_spares {}
set new_cells {}
set assigned {}
set anchors {}
proc take_cell {name master_name point} {
  global spares used_spares new_cells anchors
  set best ""
  if {[dict exists $spares $master_name]} {
    foreach spare [dict get $spares $master_name] {
      set cost [distance [inst_centre $spare] $point]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $spare]
      }
    }
  }
  if {$best ne ""} {
    set inst [lindex $best 1]
    dict set spares $master_name [lsearch -all -inline -not -exact [dict get $spares $master_name] $inst]
    lappend used_spares $inst
    $inst setDoNotTouch 0
    set kind spare
  } else {
    set inst [place_new $name [find_master $master_name] $point]
    lappend new_cells $inst
    set kind "new, no spare left"
  }
  lassign [inst_centre $inst] x y
  puts $::report [format "  %-34s %-16s %-32s (%.1f, %.1f) %s" $name $master_name [$inst getName] \
    [dbu_to_um $x] [dbu_to_um $y] $kind]
  return $inst
}

# Place the cells with anchors in the design first, then those joined only to placed cells
note "cells of the module, the instance each one takes and where:"
set remaining $cells
while {[llength $remaining] > 0} {
  set next {}
  set progress 0
  foreach cell $remaining {
    lassign $cell name master pins
    set points {}
    dict for {pin net} $pins {
      lappend points {*}[anchor_points $net]
    }
    if {[llength $points] == 0} {
      lappend next $cell
      continue
    }
    set inst [take_cell u_image_polarity/$name $master [mean_point $points]]
    dict set assigned $name $inst
    dict for {pin net} $pins {
      dict lappend anchors $net [inst_centre $inst]
    }
    set progress 1
  }
  if {!$progress} {
    error "[llength $next] cells of the module join nothing"
  }
  set remaining $next
}

# Nets of the module: inputs are the design's nets, outputs and inner nets new ones
set module_nets {}
set created_nets {}
set touched {}
proc module_net {name} {
  global input_nets top_outputs module_nets created_nets block
  if {[dict exists $module_nets $name]} {
    return [dict get $module_nets $name]
  }
  regexp {^(\w+)(\[\d+\])?$} $name -> base bit
  if {[dict exists $input_nets $base]} {
    set net [db_net [dict get $input_nets $base]$bit]
  } else {
    set design_name [expr {$base in $top_outputs ? $name : "u_image_polarity/$name"}]
    if {[$block findNet [db_name $design_name]] ne "NULL"} {
      error "net $design_name is already in the design"
    }
    set net [odb::dbNet_create $block [db_name $design_name]]
    dict set created_nets $design_name $net
  }
  dict set module_nets $name $net
  return $net
}

proc reconnect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Nearest spare flip-flop's net on a pin, for the clock, reset and scan ties of a new flip-flop
proc nearest_flop_net {inst pin} {
  global block
  set best ""
  foreach other [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$other getName]] && [[$other getMaster] getName] eq "sg13g2_sdfrbp_1"} {
      set cost [distance [inst_centre $other] [inst_centre $inst]]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [[$other findITerm $pin] getNet]]
      }
    }
  }
  return [lindex $best 1]
}

# Connect the cells. A spare flip-flop keeps its clock leaf, reset and tied scan pins.
foreach cell $cells {
  lassign $cell name master pins
  set inst [dict get $assigned $name]
  set spare [expr {[lsearch -exact $used_spares $inst] >= 0}]
  foreach iterm [signal_iterms $inst INPUT] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $pins $pin]} {
      error "pin $pin of $name is not in the module netlist"
    }
    set net [dict get $pins $pin]
    if {$net eq "clk_core" || $net eq "rst_core_n" || [string match "1'?0" $net]} {
      if {!$spare} {
        reconnect $iterm [nearest_flop_net $inst $pin]
      }
      continue
    }
    reconnect $iterm [module_net $net]
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $pins $pin]} {
      reconnect $iterm [module_net [dict get $pins $pin]]
    }
  }
}
if {[lsort [dict keys $moved_pins]] ne [lsort [lsearch -all -inline [dict keys $module_nets] lb_write_image*]]} {
  error "the module's word outputs do not match the line reader's 64 inputs"
}

# Hand the line reader the inverted word
dict for {name iterm} $moved_pins {
  reconnect $iterm [module_net $name]
}

# OR the polarity bits into the read data. The read data of POLARITY is 0 without them and they are 0
# on every other read, so an XOR gate serves.
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $read_flops $bit]
  set data [[$flop findITerm D] getNet]
  set term [module_net "polarity_read\[$bit\]"]
  set gate [take_cell "read_data_polarity\[$bit\]" sg13g2_xor2_1 \
    [mean_point [list [inst_centre $flop] [inst_centre [[$term getFirstOutput] getInst]]]]]
  set next_name "u_spi_regs/u_registers/read_data_next\[$bit\]"
  set next [odb::dbNet_create $block [db_name $next_name]]
  dict set created_nets $next_name $next
  reconnect [$gate findITerm A] $data
  reconnect [$gate findITerm B] $term
  reconnect [$gate findITerm X] $next
  reconnect [$flop findITerm D] $next
}

# Split the loads of a new net above the fanout limit between buffers, halving along the longer side
set fanout_limit 8
proc split_loads {loads} {
  global fanout_limit
  if {[llength $loads] <= $fanout_limit} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [inst_centre [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [inst_centre [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [inst_centre [$iterm getInst]] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]] \
    [split_loads [lmap item [lrange $sorted $half end] {lindex $item 1}]]]
}
set buffers 0
foreach name [dict keys $created_nets] {
  set net [dict get $created_nets $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  foreach group [split_loads $loads] {
    set buffer_name "${name}_buffer_$buffers"
    set buffer [take_cell $buffer_name sg13g2_buf_1 [mean_point [lmap iterm $group {inst_centre [$iterm getInst]}]]]
    set output [odb::dbNet_create $block [db_name $buffer_name]]
    dict set created_nets $buffer_name $output
    reconnect [$buffer findITerm A] $net
    reconnect [$buffer findITerm X] $output
    foreach iterm $group {
      reconnect $iterm $output
    }
    incr buffers
  }
  note "[$net getName]: [llength $loads] loads split between buffers"
}

# Put a spare buffer on a design net that the module's loads take over the fanout limit. It drives the
# module's loads and as many of the design's loads, nearest them, as bring the net back to the limit.
set module_insts [concat $used_spares $new_cells]
dict for {name net} $module_nets {
  regexp {^(\w+)} $name -> base
  if {![dict exists $input_nets $base]} {
    continue
  }
  set own {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[lsearch -exact $module_insts [$iterm getInst]] >= 0} {
      lappend own $iterm
    } else {
      lappend others $iterm
    }
  }
  set excess [expr {[llength $own] + [llength $others] - $fanout_limit + 1}]
  if {$excess <= 1 || [llength $own] == 0} {
    continue
  }
  set centre [mean_point [lmap iterm $own {inst_centre [$iterm getInst]}]]
  set nearest [lmap item [lsort -real -index 0 [lmap iterm $others {list [distance [inst_centre [$iterm getInst]] $centre] $iterm}]] \
    {lindex $item 1}]
  set moved [concat $own [lrange $nearest 0 [expr {$excess - [llength $own] - 1}]]]
  set buffer_name "u_image_polarity/[regsub -all {\W+} $name _]_buffer"
  set buffer [take_cell $buffer_name sg13g2_buf_1 $centre]
  set output [odb::dbNet_create $block [db_name $buffer_name]]
  dict set created_nets $buffer_name $output
  reconnect [$buffer findITerm A] $net
  reconnect [$buffer findITerm X] $output
  foreach iterm $moved {
    reconnect $iterm $output
  }
  note "[$net getName]: [llength $own] module loads and [expr {[llength $moved] - [llength $own]}] design loads moved behind a buffer"
}

# Take the routes off every net of the design that gained or lost a pin, which the router then routes afresh
set changed 0
set ripped 0
dict for {name net} $touched {
  if {[lsearch -exact [dict values $created_nets] $net] >= 0} {
    continue
  }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}

# Summary of the patch
set counts {}
foreach inst $used_spares {
  dict incr counts "[[$inst getMaster] getName] spare" 1
}
foreach inst $new_cells {
  dict incr counts "[[$inst getMaster] getName] new" 1
}
foreach key [lsort [dict keys $counts]] {
  note [format "cells used: %-24s %d" $key [dict get $counts $key]]
}
note "spare cells used: [llength $used_spares], new cells: [llength $new_cells]"
note "nets created: [dict size $created_nets], design nets reconnected: $changed, routes taken off: $ripped"
note "scan: the [llength [lsearch -all [lmap cell $cells {lindex $cell 1}] sg13g2_sdfrbp_1]] new flip-flops stay off the chains, SCE and SCD tied low"

# Fill the gaps that new cells left, tie the supplies, and check the placement
if {[llength $new_cells] > 0} {
  filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

# Take the trunk's non-default rule off its routed nets, whose tapered double-width wires the router
# otherwise reroutes in part and leaves open
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Global routes of the changed nets, and their timing on them
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set timing_report $::env(LEVEL_DIR)/eco_inversion_timing.rpt
sta::redirect_file_begin $timing_report
puts "on global routes, before the ECO: $slack_before; after: [format "setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]"
# Find the cells by pattern, since a lookup by full name misses cells made in this session
set eco_cells [lmap inst [concat $used_spares $new_cells] {get_cells [string map {\\[ ? \\] ?} [$inst getName]]}]
set eco_pins [get_pins -of_objects $eco_cells]
report_checks -path_delay max -through $eco_pins -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -through $eco_pins -format full_clock_expanded
sta::redirect_file_end
note [exec head -1 $timing_report]

# Route the changed nets
set route_args [list -output_drc $::env(LEVEL_DIR)/eco_inversion_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1]
detailed_route {*}$route_args

# Antenna diodes for the gates that the long new nets leave above their antenna ratio: the nearest free
# spare diode within ECO_DIODE_REACH of the pin, whose tie net is routed afresh, or a new diode in place
# of fill where no spare is that close
set diode_master [find_master [lindex $::env(DIODE_CELL) 0]]
set diode_pin [lindex $::env(DIODE_CELL) 1]
set diode_reach [um_to_dbu $::env(ECO_DIODE_REACH)]
set spare_diodes {}
if {[dict exists $spares [$diode_master getName]]} {
  set spare_diodes [dict get $spares [$diode_master getName]]
}
note "spare diodes free at the start: [llength $spare_diodes]"
set diodes 0
set new_diodes 0
set antenna_report $::env(LEVEL_DIR)/eco_inversion_antennas.rpt
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas -report_file $antenna_report] > 0} {incr round} {
  global_route -start_incremental

  # Pins of each net over its ratio
  set violations {}
  foreach line [split [exec cat $antenna_report] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [$block findNet $name]
    } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst_name pin]} {
      dict lappend violations [$net getName] [list $net $inst_name $pin]
    }
  }

  # One diode a net a round: the free spare nearest any of its pins, or a new one at its first pin
  dict for {name pins} $violations {
    set best ""
    foreach record $pins {
      lassign $record net inst_name pin
      set pin_point [inst_centre [$block findInst $inst_name]]
      foreach spare $spare_diodes {
        set cost [distance [inst_centre $spare] $pin_point]
        if {$cost <= $diode_reach && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $spare $inst_name $pin]
        }
      }
    }
    lassign [lindex $pins 0] net inst_name pin
    if {$best ne ""} {
      lassign $best cost diode inst_name pin
      set spare_diodes [lsearch -all -inline -not -exact $spare_diodes $diode]
      lappend used_spares $diode
      $diode setDoNotTouch 0
      set tie_net [[$diode findITerm $diode_pin] getNet]
      reconnect [$diode findITerm $diode_pin] $net
      if {[$tie_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$tie_net getWire]
      }
      note [format "antenna: %s (%d pins over) takes spare %s, %.1f um from %s/%s" $name [llength $pins] \
        [$diode getName] [dbu_to_um $cost] $inst_name $pin]
    } else {
      set diode [place_new ECO_ANTENNA_$new_diodes $diode_master [inst_centre [$block findInst $inst_name]]]
      [$diode findITerm $diode_pin] connect $net
      lappend new_cells $diode
      incr new_diodes
      note "antenna: $name ([llength $pins] pins over) takes a new diode [$diode getName] at $inst_name/$pin,\
        no free spare within $::env(ECO_DIODE_REACH) um of its pins"
    }
    incr diodes
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$new_diodes > 0} {
    filler_placement -prefix ECO_FILL_${round}_ $::env(FILL_CELLS)
  }
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
}
note "antenna diodes connected: $diodes, [expr {$diodes - $new_diodes}] of them spares and $new_diodes new"
note "cells added by the ECO: [llength $new_cells], so the change is [expr {[llength $new_cells] == 0 ? "metal-only" : "not metal-only"}]"

# Markers of the last router run, antennas left, and every net routed
set markers 0
if {[file exists $::env(LEVEL_DIR)/eco_inversion_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $::env(LEVEL_DIR)/eco_inversion_drc.rpt]]
}
note "router markers after the ECO: $markers"
note "antenna violations after the ECO: [check_antennas -report_file $antenna_report]"
if {![design_is_routed]} {
  error "$design has unrouted nets after the ECO"
}
close $report

# Database, and the netlist without fill, diodes, bond pads and other physical cells
write_db $stage_output
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP} || [string match COVER* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $stage_output].v
