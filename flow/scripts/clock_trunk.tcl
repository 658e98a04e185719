# Clock trunk and spines of the chip top

set root_net [find_net $::env(CLOCK_ROOT)]
set trunk_master [find_master $::env(CLOCK_TRUNK_BUF)]
set tap_master [find_master $::env(CLOCK_TAP_BUF)]
set delay_master [find_master $::env(CLOCK_DELAY_BUF)]
set step [um_to_dbu $::env(CLOCK_TRUNK_STEP)]
set core [$block getCoreArea]
set halo [um_to_dbu $::env(MACRO_HALO)]

# Keep-outs: every SRAM and the partition with its halo
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Nearest point at which a cell can stand: inside the core, outside every keep-out
proc placeable {x y} {
  global keepouts core
  set margin [um_to_dbu 4]
  for {set pass 0} {$pass < 6} {incr pass} {
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - 4 * $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - 2 * $margin)}]
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
        set moves [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
          [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
          [list [expr {$y - $y0}] $x [expr {$y0 - 2 * $margin}]] \
          [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Whether an upright or level segment runs clear of every keep-out
proc segment_clear {x0 y0 x1 y1} {
  global keepouts
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$high_x > $bx0 && $low_x < $bx1 && $high_y > $by0 && $low_y < $by1} {
      return 0
    }
  }
  return 1
}

# Manhattan path between two points along level corridors where a straight L is blocked
proc clock_path {from to} {
  global corridors
  lassign $from x0 y0
  lassign $to x1 y1
  if {[segment_clear $x0 $y0 $x0 $y1] && [segment_clear $x0 $y1 $x1 $y1]} {
    return [list $from [list $x0 $y1] $to]
  }
  if {[segment_clear $x0 $y0 $x1 $y0] && [segment_clear $x1 $y0 $x1 $y1]} {
    return [list $from [list $x1 $y0] $to]
  }
  set best {}
  set best_length 0
  foreach y $corridors {
    if {[segment_clear $x0 $y0 $x0 $y] && [segment_clear $x0 $y $x1 $y] && [segment_clear $x1 $y $x1 $y1]} {
      set length [expr {abs($y - $y0) + abs($x1 - $x0) + abs($y1 - $y)}]
      if {$best eq "" || $length < $best_length} {
        set best [list $from [list $x0 $y] [list $x1 $y] $to]
        set best_length $length
      }
    }
  }
  if {$best eq ""} {
    error "no clear clock path from $from to $to"
  }
  return $best
}

# One clock buffer at a placeable point, driving a new clock net
set trunk_cells {}
set trunk_nets {}
proc clock_buffer {master name point input} {
  global block trunk_cells trunk_nets
  lassign [placeable {*}$point] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return $net
}

# Buffers every CLOCK_TRUNK_STEP along a path and one at its end
proc buffer_path {name input points {master ""}} {
  global step trunk_master
  if {$master eq ""} {
    set master $trunk_master
  }
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set spacing [expr {double($length) / $count}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$i * $spacing}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set span [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$distance <= $span + 1} {
        set f [expr {$span > 0 ? min(1.0, $distance / $span) : 0.0}]
        set point [list [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}] \
          [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set distance [expr {$distance - $span}]
    }
    set net [clock_buffer $master ${name}_$i $point $net]
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centres of K groups of points, by a few rounds of k-means from an even start along x
proc cluster_centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $sums $k] sx sy n
      if {$n > 0} {
        lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  return $centres
}

proc nearest {point candidates} {
  lassign $point x y
  set best ""
  set best_distance -1
  foreach candidate $candidates {
    lassign [lindex $candidate 0] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [lindex $candidate 1]
      set best_distance $distance
    }
  }
  return $best
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sinks to hang later: SRAM clock pins, the partition and the test clock muxes
set srams {}
set partition [find_macro $::env(SCAN_PARTITION)]
set partition_pin [$partition findITerm $::env(CLOCK_PARTITION_PIN)]
set test_pins {}
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_* [$master getName]]} {
    lappend srams $iterm
  } elseif {$inst eq $partition} {
    continue
  } elseif {[matches_any [$inst getName] $::env(CLOCK_TEST_MUXES)]} {
    lappend test_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
foreach iterm [concat $srams $test_pins [list $partition_pin]] {
  $iterm disconnect
}

# Forwarded clock outputs leave from the root of their tree, ahead of the registers that launch the
# data beside them, which gives the outputs their hold time at the receiver
set forward_pins {}
foreach name $::env(CLOCK_FORWARD_PINS) {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no forwarded clock pin $name"
  }
  lappend forward_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "clock root [$root_net getName]: [llength $sinks] register sinks, [llength $srams] SRAM pins,\
 [llength $test_pins] test clock inputs, partition pin [$partition_pin getName]"

# Spines by band: north above the upper SRAM rows, south below the lower ones, the middle band between.
# Clock gates get taps of their own, so that gated registers share one depth below their tap.
set north_low [expr {[dbu_to_um [[[find_macro *u_edge_bin_2*] getBBox] yMin]] - $::env(MACRO_HALO)}]
set south_high 0
foreach pattern {*u_run_buffer_0* *u_line_buffer_3*} {
  set south_high [expr {max($south_high, [dbu_to_um [[[find_macro $pattern] getBBox] yMax]] + $::env(MACRO_HALO))}]
}
set bands {north {} middle {} south {}}
set gates {north {} middle {} south {}}
foreach iterm $sinks {
  set y [dbu_to_um [lindex [pin_point $iterm] 1]]
  set band [expr {$y > $north_low ? "north" : ($y < $south_high ? "south" : "middle")}]
  if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    dict lappend gates $band $iterm
  } else {
    dict lappend bands $band $iterm
  }
}

# Level corridors: the two SRAM channels and the strips above and below the partition
set partition_box [$partition getBBox]
set corridors [list [expr {([[[find_macro *u_edge_bin_2*] getBBox] yMax] + [[[find_macro *u_edge_bin_0*] getBBox] yMin]) / 2}] \
  [expr {([[[find_macro *u_run_buffer_1*] getBBox] yMax] + [[[find_macro *u_run_buffer_0*] getBBox] yMin]) / 2}] \
  [expr {([$partition_box yMin] - $halo + [um_to_dbu $south_high]) / 2}] \
  [expr {([$partition_box yMax] + $halo + [um_to_dbu $north_low]) / 2}]]

# Taps at cluster centres, where cells can stand
set taps {}
dict for {band members} $bands {
  set points [lmap iterm $members {pin_point $iterm}]
  set centres [lmap centre [cluster_centres $points $::env(CLOCK_SPINE_TAPS)] {placeable {*}$centre}]
  dict set taps $band [lsort -integer -index 0 $centres]
  puts "spine $band: [llength $members] register sinks and [llength [dict get $gates $band]] clock gates,\
 taps at [lmap c [dict get $taps $band] {format (%.0f,%.0f) [dbu_to_um [lindex $c 0]] [dbu_to_um [lindex $c 1]]}]"
}

# Spine roots midway between the centres of their west and east halves
set half [expr {$::env(CLOCK_SPINE_TAPS) / 2}]
set spine_roots {}
set spine_halves {}
dict for {band centres} $taps {
  set halves {}
  foreach group [list [lrange $centres 0 [expr {$half - 1}]] [lrange $centres $half end]] {
    set sx 0
    set sy 0
    foreach centre $group {
      incr sx [lindex $centre 0]
      incr sy [lindex $centre 1]
    }
    lappend halves [placeable [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }
  dict set spine_halves $band $halves
  lassign $halves west east
  dict set spine_roots $band [placeable [expr {([lindex $west 0] + [lindex $east 0]) / 2}] \
    [expr {([lindex $west 1] + [lindex $east 1]) / 2}]]
}

# Trunk from the pad down the west channel to the junction in the middle band, level with the
# partition's clock pin. Every spine and the partition leave from the junction, so that their
# paths have like lengths of wire and like numbers of buffers at every corner.
set trunk_x [expr {[$core xMin] + [um_to_dbu [expr {$::env(WEST_CHANNEL) / 2.0}]]}]
set pad_point [pin_point [net_driver $root_net]]
set partition_point [pin_point $partition_pin]
set junction [list $trunk_x [lindex $partition_point 1]]
set junction_net [buffer_path clock_trunk $root_net [list $pad_point [list $trunk_x [lindex $pad_point 1]] $junction]]

# Partition pin, fed along the middle band
set partition_stop [placeable [expr {[lindex $partition_point 0] - $halo - [um_to_dbu 5]}] [lindex $partition_point 1]]
set partition_net [buffer_path clock_partition $junction_net [list $junction $partition_stop]]
$partition_pin connect $partition_net

# Spines: feeder to the root, root to the two halves, each half to its taps and its gate tap
set spine_root_pins {}
set half_nets {}
set tap_records {}
dict for {band centres} $taps {
  set root_point [dict get $spine_roots $band]
  set root_net_spine [buffer_path clock_${band}_feed $junction_net [clock_path $junction $root_point]]
  dict set spine_root_pins $band [[[net_driver $root_net_spine] getInst] findITerm A]
  set band_halves {}
  foreach side {west east} half_point [dict get $spine_halves $band] \
      group [list [lrange $centres 0 [expr {$half - 1}]] [lrange $centres $half end]] {
    set half_net [buffer_path clock_${band}_$side $root_net_spine [clock_path $root_point $half_point]]
    lappend half_nets [list $half_point $half_net]
    lappend band_halves [list $half_point $half_net]
    set index 0
    foreach centre $group {
      set tap_net [clock_buffer $tap_master clock_${band}_${side}_tap_$index $centre $half_net]
      lappend tap_records [list $centre $tap_net $band]
      incr index
    }
  }

  # Move each register onto its nearest tap
  set candidates {}
  foreach record $tap_records {
    if {[lindex $record 2] eq $band} {
      lappend candidates [lrange $record 0 1]
    }
  }
  foreach iterm [dict get $bands $band] {
    set tap_net [nearest [pin_point $iterm] $candidates]
    $iterm disconnect
    $iterm connect $tap_net
  }

  # Gate tap at the gates' centre, on the spine root, since a gate and its own leaves take about one
  # level more than a register's leaves
  set band_gates [dict get $gates $band]
  if {[llength $band_gates] > 0} {
    set sx 0
    set sy 0
    foreach iterm $band_gates {
      lassign [pin_point $iterm] x y
      incr sx $x
      incr sy $y
    }
    set centre [placeable [expr {$sx / [llength $band_gates]}] [expr {$sy / [llength $band_gates]}]]
    set tap_net [clock_buffer $tap_master clock_${band}_gate_tap $centre $root_net_spine]
    lappend tap_records [list $centre $tap_net $band]
    foreach iterm $band_gates {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
}

# Leaf trees under every tap, behind each clock gate and below the test clock muxes
set leaf_nets {}
set pending [lmap record $tap_records {lindex $record 1}]
foreach iterm $test_pins {
  lappend pending [[[$iterm getInst] findITerm X] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend leaf_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL) && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
global_connect
puts "trunk and spines: [llength $trunk_cells] buffers, [llength $tap_records] taps, [llength $leaf_nets] nets for leaf trees"

# After the leaf trees: each SRAM one buffer above its nearest leaf registers, so that it leads them by
# about one buffer
proc finish_clock_trunk {} {
  global srams trunk_nets block tap_records forward_pins

  # Split any tree net with more loads than the kit's fanout limit, which the tool's tree roots
  # under the taps reach, into groups of nearby loads behind a buffer each
  set splits 0
  set pending [lmap record $tap_records {lindex $record 1}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
      set output [[$iterm getInst] findITerm X]
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
    if {[llength $loads] <= $::env(CLOCK_MAX_FANOUT)} {
      continue
    }
    set loads [lsort -integer -index 0 [lmap iterm $loads {list [lindex [pin_point $iterm] 0] $iterm}]]
    set size [expr {int(ceil([llength $loads] / double(int(ceil([llength $loads] / double($::env(CLOCK_MAX_FANOUT)))))))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lmap item [lrange $loads $first [expr {$first + $size - 1}]] {lindex $item 1}]
      set pins {}
      foreach iterm $group {
        lappend pins {*}[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      lassign [pin_point [lindex $group 0]] x y
      insert_buffer -buffer_cell $::env(CLOCK_SPLIT_BUF) -net [$net getName] -load_pins $pins \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name clock_split_$splits \
        -net_name clock_split_$splits
      incr splits
    }
    puts "clock net [$net getName]: [llength $loads] loads split behind [expr {int(ceil([llength $loads] / double($size)))}] buffers"
  }

  # Leaf buffers of the core clock's taps, by the nets that drive them
  set leaf_inputs {}
  set pending [lmap record $tap_records {lindex $record 1}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend pending $output
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [is_flop [[$load getInst] getMaster]]} {
          lappend leaf_inputs [list [pin_point [$inst findITerm X]] $net]
          break
        }
      }
    }
  }
  foreach iterm $srams {
    # Only leaf buffers that reach the pin's side of its SRAM without running round it
    lassign [placeable {*}[pin_point $iterm]] x y
    set candidates {}
    foreach candidate $leaf_inputs {
      lassign [lindex $candidate 0] cx cy
      if {([segment_clear $cx $cy $cx $y] && [segment_clear $cx $y $x $y]) || \
          ([segment_clear $cx $cy $x $cy] && [segment_clear $x $cy $x $y])} {
        lappend candidates $candidate
      }
    }
    if {[llength $candidates] == 0} {
      set candidates $leaf_inputs
    }
    while {1} {
      set net [nearest [pin_point $iterm] $candidates]
      if {[llength [$net getITerms]] <= $::env(CLOCK_MAX_FANOUT)} {
        break
      }
      set candidates [lsearch -all -inline -not -index 1 $candidates $net]
    }
    $iterm connect $net
    puts "SRAM clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
  }

  # Forwarded clocks back on the root of their trees
  foreach record $forward_pins {
    lassign $record iterm net
    $iterm connect $net
    puts "forwarded clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
  }

  # Double width and spacing on the trunk and spine wires
  set widths {}
  set spacings {}
  foreach name $::env(CLOCK_NDR_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend widths $name [dbu_to_um [expr {2 * [$layer getWidth]}]]
    lappend spacings $name [dbu_to_um [expr {2 * [$layer getSpacing]}]]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  set rule [$block findNonDefaultRule clock_trunk]
  foreach net $trunk_nets {
    $net setNonDefaultRule $rule
  }
  global_connect
}

# Registers and latches reached from a net through buffers and clock gates
proc downstream_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$master eq $::env(CLOCK_GATE_CELL)} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[is_flop [$inst getMaster]] || [string match sg13g2_dl* $master]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Clock tree latency of the partition from its slow timing view
proc read_partition_latency {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set latency {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-\\d.\]+)\"\\)" $text match value]} {
      error "no $type in $lib_file"
    }
    lappend latency $value
  }
  return $latency
}

# Latest clock arrival at each of a group's sinks, the partition's through its own latency
proc sink_times {sinks} {
  global partition_pin partition_latency
  set times {}
  foreach iterm $sinks {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e9} {
      continue
    }
    if {$iterm eq $partition_pin} {
      lappend times [expr {$arrival + [lindex $partition_latency 0]}] [expr {$arrival + [lindex $partition_latency 1]}]
    } else {
      lappend times $arrival
    }
  }
  return $times
}

proc group_middle {sinks} {
  set times [sink_times $sinks]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Delay buffers in front of one pin until a measured middle arrival reaches the target
proc delay_group {name pin_iterm measure target tolerance} {
  global delay_master
  set added 0
  set middle [{*}$measure]
  set step 0.0
  while {$middle < $target - $tolerance && $added < 40} {
    set count 1
    if {$step > 0} {
      set count [expr {max(1, int(($target - $middle) / $step + 0.3))}]
    }
    for {set i 0} {$i < $count} {incr i} {
      set net [$pin_iterm getNet]
      lassign [pin_point $pin_iterm] x y
      insert_buffer -buffer_cell [$delay_master getName] -net [$net getName] \
        -load_pins [get_pins [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name clock_delay_${name}_$added \
        -net_name clock_delay_${name}_$added
      incr added
    }
    estimate_parasitics -placement
    set before $middle
    set middle [{*}$measure]
    set step [expr {max(0.02, ($middle - $before) / $count)}]
  }
  puts [format "balance %-28s %2d delay buffers, middle %.3f ns, target %.3f ns" $name $added $middle $target]
  return $added
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Middle arrival of a test clock mux's registers in shift mode, from the functional mode's timing:
# the core clock at the test input, then the mux and the domain's own tree
proc test_clock_middle {test_pin functional_pin domain_middle} {
  return [expr {[pin_arrival $test_pin] - [pin_arrival $functional_pin] + $domain_middle}]
}

# Bring taps, then spines and the partition, to the latest middle arrival
proc balance_clock_trunk {} {
  global tap_records spine_root_pins partition_pin partition_latency
  set partition_latency [read_partition_latency [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *sort_network*] 0]]
  puts "partition clock tree latency [lindex $partition_latency 0] to [lindex $partition_latency 1] ns"
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

  # Taps within each spine
  estimate_parasitics -placement
  set spans {}
  foreach record $tap_records {
    lassign $record point net band
    set driver [[net_driver $net] getInst]
    set sinks [downstream_sinks $net]
    set times [sink_times $sinks]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict lappend spans $band [list [$driver findITerm A] $sinks $low $high [$driver getName]]
    puts [format "tap %-32s %4d sinks %.3f to %.3f ns" [$driver getName] [llength $sinks] $low $high]
  }
  dict for {band taps} $spans {
    set target 0
    foreach tap $taps {
      set target [expr {max($target, ([lindex $tap 2] + [lindex $tap 3]) / 2)}]
    }
    foreach tap $taps {
      lassign $tap tap_input sinks low high name
      if {($low + $high) / 2 < $target - $tolerance} {
        delay_group $name $tap_input [list group_middle $sinks] $target $tolerance
      }
    }
  }

  # Spines and the partition
  set groups {}
  dict for {band pin} $spine_root_pins {
    lappend groups [list $band $pin [downstream_sinks [[[$pin getInst] findITerm X] getNet]]]
  }
  set partition_feed [[[net_driver [$partition_pin getNet]] getInst] findITerm A]
  lappend groups [list partition $partition_feed [list $partition_pin]]
  set target 0
  foreach group $groups {
    set times [sink_times [lindex $group 2]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "group %-10s %.3f to %.3f ns" [lindex $group 0] $low $high]
    set target [expr {max($target, ($low + $high) / 2)}]
  }
  foreach group $groups {
    lassign $group name pin sinks
    delay_group $name $pin [list group_middle $sinks] $target $tolerance
  }

  # SRAM clock pins no more than CLOCK_SRAM_LEAD ahead of the registers
  global srams
  foreach iterm $srams {
    set name [string map {/u_macro/ _} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    delay_group $name $iterm [list group_middle [list $iterm]] [expr {$target - $::env(CLOCK_SRAM_LEAD)}] $tolerance
  }

  # Test clock inputs: a feeder of their own from the junction, then delay buffers until each
  # domain's registers reach the core registers' arrival in shift mode
  global test_pins junction junction_net
  foreach iterm $test_pins {
    set mux [$iterm getInst]
    set functional_pin [$mux findITerm $::env(CLOCK_TEST_FUNCTIONAL_PIN)]
    set domain_middle [group_middle [downstream_sinks [[$mux findITerm $::env(CLOCK_TEST_OUTPUT_PIN)] getNet]]]
    set name [lindex [split [$mux getName] /] 1]
    set stop [pin_point $iterm]
    $iterm disconnect
    $iterm connect [buffer_path clock_$name $junction_net [clock_path $junction [placeable {*}$stop]]]
    estimate_parasitics -placement
    delay_group $name $iterm \
      [list test_clock_middle $iterm $functional_pin $domain_middle] $target $tolerance
  }
}

