# Shared procedures of the flow stages

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc report_line {channel name value} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.2f $value]
  }
  puts $channel [format "%-28s %s" $name $value]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc master_area {name} {
  set master [find_master $name]
  return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

proc is_flop {master} {
  return [string match sg13g2_*df* [$master getName]]
}

# Stop where a repair has taken out one of the RTL's own cells that the flow keeps
proc check_kept_cells {} {
  if {![info exists ::env(KEEP_CELLS)]} {
    return
  }
  foreach pattern $::env(KEEP_CELLS) {
    if {[llength [get_cells -quiet $pattern]] == 0} {
      error "no cell left of KEEP_CELLS pattern $pattern"
    }
  }
}

# A flip-flop that the RTL keeps off the scan chains, whose own scan input is tied off
proc off_chain {inst} {
  if {![info exists ::env(SCAN_OFF_CHAIN)]} {
    return 0
  }
  foreach pattern $::env(SCAN_OFF_CHAIN) {
    if {[string match $pattern [$inst getName]] && [$inst findITerm SCE] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Exactly one instance whose name matches the pattern
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# Exactly one macro or partition whose name matches the pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {pattern} {
  return [dbu_to_um [[[find_macro $pattern] getMaster] getWidth]]
}

proc macro_height {pattern} {
  return [dbu_to_um [[[find_macro $pattern] getMaster] getHeight]]
}

# Pad rows: a name is a pad (u_pad_NAME), ~ a gap that shares the spare length
proc is_supply_pad {name} {
  return [regexp {^(vdd|vss|iovdd|iovss)_} $name]
}

proc pad_row_items {tokens} {
  set items {}
  set previous ""
  foreach token $tokens {
    if {$token eq "~"} {
      lappend items [list spring 0]
      continue
    }
    # Keep an I/O filler beside every supply pad, since abutting supply pads break the kit's rules
    if {$previous ne "" && ([is_supply_pad $previous] || [is_supply_pad $token])} {
      lappend items [list gap $::env(SUPPLY_PAD_GAP)]
    }
    lappend items [list pad $::env(IO_WIDTH) $token]
    set previous $token
  }
  return $items
}

proc pad_row_length {tokens} {
  set length 0.0
  foreach item [pad_row_items $tokens] {
    set length [expr {$length + [lindex $item 1]}]
  }
  return $length
}

# Net by name, or the net of a port or of an instance pin given as INSTANCE/PIN
proc find_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && ![string match */* $name]} {
    return $net
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $name"
  }
  return [$iterm getNet]
}

proc scan_enable_net {} {
  return [find_net $::env(SCAN_ENABLE)]
}

# Mean location of the instances whose names match a pattern, in database units
proc centroid {pattern} {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}] $count]
}

# Put a cell in place of the fill cells nearest a point, with their row's orientation. Fill cells stand
# wherever a routed database has room, so an ECO needs no legalization that would move other cells.
proc place_in_fill {inst point} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best {}
  for {set window 20000} {$best eq "" && $window <= 320000} {set window [expr {$window * 2}]} {
    set rows {}
    foreach fill [$block getInsts] {
      if {[[$fill getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      lassign [$fill getLocation] x y
      if {abs($x - [lindex $point 0]) < $window && abs($y - [lindex $point 1]) < $window} {
        dict lappend rows $y [list $x [[$fill getMaster] getWidth] $fill]
      }
    }
    foreach y [dict keys $rows] {
      set run {}
      set run_end -1
      foreach fill [lsort -integer -index 0 [dict get $rows $y]] {
        lassign $fill x fill_width fill_inst
        if {$x != $run_end} {
          set run {}
        }
        lappend run $fill
        set run_end [expr {$x + $fill_width}]
        set start [lindex $run 0 0]
        while {$run_end - $start >= $width} {
          set cost [expr {abs($start + $width / 2 - [lindex $point 0]) + abs($y - [lindex $point 1])}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $start $y [lmap item $run {lindex $item 2}]]
          }
          set run [lrange $run 1 end]
          if {[llength $run] == 0} {
            break
          }
          set start [lindex $run 0 0]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no room for [$inst getName] near [dbu_to_um [lindex $point 0]] [dbu_to_um [lindex $point 1]] um"
  }
  lassign $best cost x y fills
  set orient [[lindex $fills 0] getOrient]
  set used 0
  foreach fill $fills {
    if {$used < $width} {
      incr used [[$fill getMaster] getWidth]
      odb::dbInst_destroy $fill
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Buffers of every clock's tree, traced from the clocks' ports through pads, buffers, clock gates and the
# functional input of test clock muxes
proc clock_tree_buffers {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  set buffers {}
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_IOPadIn* $master]} {
        lappend pending [[$inst findITerm p2c] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend pending $output
        }
      } elseif {$master eq $::env(CLOCK_GATE_CELL) && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_mux2* $master] && $pin eq $::env(CLOCK_TEST_FUNCTIONAL_PIN)} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $buffers
}

# Worst slew at the loads of a buffer, at the corner that the flow times setup at
proc load_slew {inst} {
  set slew 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $slew
}

# Whether a buffer drives a register, latch, gate or macro clock pin
proc drives_sinks {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Size the tree buffers of CLOCK_SIZE_CELLS to their load: step up each buffer whose loads see more than the
# slew limit, with a tighter limit for levels above the leaves, since each of their stages adds to the
# insertion delay of every sink below. After the tree every buffer starts at the smallest size; later stages
# only step up, on the parasitics that they estimate with the given command.
proc size_clock_tree {from_smallest parasitics} {
  set sizes $::env(CLOCK_SIZE_CELLS)
  set buffers {}
  set limits {}
  foreach inst [clock_tree_buffers] {
    if {[[$inst getMaster] getName] in $sizes} {
      lappend buffers $inst
      lappend limits [expr {[drives_sinks $inst] ? $::env(CLOCK_SIZE_SLEW) : $::env(CLOCK_SIZE_SLEW_UPPER)}]
      if {$from_smallest} {
        replace_cell [$inst getName] [lindex $sizes 0]
      }
    }
  }
  for {set pass 0} {$pass < [llength $sizes]} {incr pass} {
    {*}$parasitics
    set raised 0
    foreach inst $buffers limit $limits {
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < [llength $sizes] - 1 && [load_slew $inst] > $limit} {
        replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
        incr raised
      }
    }
    puts "clock tree sizing pass $pass: $raised of [llength $buffers] buffers raised one size"
    if {$raised == 0} {
      break
    }
  }
  set counts [dict create]
  foreach inst $buffers limit $limits {
    dict incr counts "[expr {$limit == $::env(CLOCK_SIZE_SLEW) ? "leaf" : "upper"}] [[$inst getMaster] getName]"
  }
  puts "clock tree sizes: [join [lmap {key count} [lsort -stride 2 $counts] {list $key $count}] {, }]"
}
