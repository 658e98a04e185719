# Floorplan and scan check of a placed level

set level $::env(DESIGN_NAME)
set database $::env(CHECK_DATABASE)
set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed level
  if {$ok} {
    incr passed
    puts "PASS $level $name: $detail"
  } else {
    incr failed
    puts "FAIL $level $name: $detail"
  }
}

proc finish {} {
  global passed failed level
  puts "$level: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 settings "flow setting $name is missing"
    finish
  }
  return $::env($name)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

if {![file exists $database]} {
  result 0 database "no placed database at $database"
  finish
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [setting MACRO_HALO]
puts "checking $level in $database"

# Sort instances
set srams {}
set partitions {}
set pads {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    lappend pads $inst
  } elseif {[$master isBlock]} {
    if {[string match RM_* [$master getName]]} {
      lappend srams $inst
    } else {
      lappend partitions $inst
    }
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] \
      && ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Every cell placed
set unplaced 0
foreach inst [concat $cells $srams $partitions $pads] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] placed "[llength $cells] cells, [llength $srams] SRAMs, [llength $partitions] partitions, [llength $pads] pads, $unplaced unplaced"

# Utilization against the target; a die set by pads or macros may only be lighter
set target [setting CORE_UTILIZATION]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low_limit [expr {$target - [setting UTILIZATION_BELOW]}]
set high_limit [expr {$target + [setting UTILIZATION_ABOVE]}]
set die_by_utilization 1
if {$level eq "placid_rip" && [file exists $::env(LEVEL_DIR)/floorplan.rpt]} {
  set figures {}
  set file [open $::env(LEVEL_DIR)/floorplan.rpt]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  set die_by_utilization [expr {[dict get $figures die_from_utilization_um] >= [dict get $figures die_from_pads_um] \
    && [dict get $figures die_from_utilization_um] >= [dict get $figures die_from_macros_um]}]
  set largest [expr {max([dict get $figures die_from_utilization_um], [dict get $figures die_from_pads_um], \
    [dict get $figures die_from_macros_um])}]
  result [expr {[um [$die dx]] <= $largest + 10.0 && [um [$die dx]] >= $largest && [$die dx] == [$die dy]}] die_side \
    [format "%.1f um square, largest figure %.1f um" [um [$die dx]] $largest]
}
set ok [expr {$utilization <= $high_limit && (!$die_by_utilization || $utilization >= $low_limit)}]
result $ok utilization [format "%.2f%% of the core, target %s%% (%.1f to %.1f%%)" $utilization $target \
  [expr {$die_by_utilization ? $low_limit : 0}] $high_limit]

# Halos: no cell within a halo of a macro or partition, and macros a halo or more apart
set macros [concat $srams $partitions]
set halo_dbu [expr {round($halo * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
  set nearest ""
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    set dx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax], 0)}]
    set dy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax], 0)}]
    set gap [um [expr {max($dx, $dy)}]]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  set spacing [expr {[string match RM_* [[$macro getMaster] getName]] ? [setting MACRO_PAIR_GAP] : 2 * $halo}]
  set ok [expr {$intruders == 0 && ($nearest eq "" || $nearest >= $spacing - 1e-6)}]
  result $ok halo/[$macro getName] "$intruders cells inside ${halo} um, nearest macro [expr {$nearest eq "" ? "none" : [format %.1f $nearest]}] um"
}

# Channels between SRAMs: facing pairs, mouths, west channel and the core edges
if {[llength $srams] > 0} {
  set core_left [$core xMin]
  set core_right [$core xMax]
  set core_low [$core yMin]
  set core_high [$core yMax]
  set west_edge $core_right
  set east_edge $core_left
  foreach sram $srams {
    set box [$sram getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
  }
  set west [um [expr {$west_edge - $core_left}]]
  result [expr {$west >= [setting WEST_CHANNEL] + $halo - 1e-6}] channel/west \
    [format "%.1f um from the core edge to the first SRAM, %s um channel and %s um halo needed" $west $::env(WEST_CHANNEL) $halo]
  set east [um [expr {$core_right - $east_edge}]]
  result [expr {$east >= [setting CHANNEL_MOUTH] + $halo - 1e-6}] channel/east \
    [format "%.1f um from the last SRAM to the core edge, %s um mouth and %s um halo needed" $east $::env(CHANNEL_MOUTH) $halo]

  foreach sram $srams {
    set box [$sram getBBox]
    set name [$sram getName]
    # Vertical neighbour on the pin side, and the channel it shares
    set orient [$sram getOrient]
    set pins_down [expr {$orient in {R0 MY}}]
    set flush [expr {[$box yMax] == $core_high || [$box yMin] == $core_low}]
    set facing ""
    foreach other $srams {
      set other_box [$other getBBox]
      if {$other eq $sram || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
        continue
      }
      if {$pins_down && [$other_box yMax] <= [$box yMin]} {
        set gap [um [expr {[$box yMin] - [$other_box yMax]}]]
      } elseif {!$pins_down && [$other_box yMin] >= [$box yMax]} {
        set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
      } else {
        continue
      }
      if {$facing eq "" || $gap < [lindex $facing 1]} {
        set facing [list $other $gap]
      }
    }
    if {$facing eq ""} {
      result 0 channel/$name "no SRAM faces its pin edge"
      continue
    }
    lassign $facing other gap
    set other_orient [$other getOrient]
    set other_pins_down [expr {$other_orient in {R0 MY}}]
    set channel [expr {[string match [setting LINE_CHANNEL_MACROS] $name] ? [setting LINE_CHANNEL] : [setting SRAM_CHANNEL]}]
    set ok [expr {$gap >= $channel + 2 * $halo - 1e-6 && $gap <= $channel + 2 * $halo + 20.0 \
      && $other_pins_down != $pins_down}]
    result $ok channel/$name [format "%.1f um to %s, which faces back: %s" $gap [$other getName] \
      [expr {$other_pins_down != $pins_down ? "yes" : "no"}]]

    # Pair members stand flush with the north or south core edge, one of them at least
    set other_box [[lindex $facing 0] getBBox]
    set pair_flush [expr {$flush || [$other_box yMax] == $core_high || [$other_box yMin] == $core_low}]
    result $pair_flush flush/$name "pair [expr {$pair_flush ? "" : "not "}]flush with a core edge"

    # Sideways neighbours: the pair gap or a full channel mouth
    foreach other $srams {
      set other_box [$other getBBox]
      if {$other eq $sram || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] \
          || [$other_box xMin] < [$box xMax]} {
        continue
      }
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      set halo_gap [expr {abs($gap - [setting MACRO_PAIR_GAP]) < 1e-6}]
      set mouth [expr {$gap >= [setting CHANNEL_MOUTH] + 2 * $halo - 1e-6}]
      result [expr {$halo_gap || $mouth}] mouth/$name [format "%.1f um to %s" $gap [$other getName]]
    }
  }
}

# Macro orientation as planned, the partition upright
if {[llength $srams] > 0} {
  set planned {}
  foreach {pattern column row orientation} [setting MACRO_PLACEMENT] {
    foreach sram $srams {
      if {[string match $pattern [$sram getName]]} {
        dict set planned $sram $orientation
      }
    }
  }
  foreach sram $srams {
    set orient [$sram getOrient]
    set plan [expr {[dict exists $planned $sram] ? [dict get $planned $sram] : "none"}]
    result [expr {$orient eq $plan}] orientation/[$sram getName] "$orient, planned $plan"
  }
}
foreach partition $partitions {
  set orient [$partition getOrient]
  set master [$partition getMaster]
  set misplaced {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set on_edge [expr {[$box yMin] == 0}]
    } else {
      set on_edge [expr {[$box xMin] == 0}]
    }
    if {!$on_edge} {
      lappend misplaced [$mterm getName]
    }
  }
  result [expr {$orient eq "R0" && [llength $misplaced] == 0}] orientation/[$partition getName] \
    "$orient, [llength $misplaced] pins off the west (inputs) or south (outputs) edge"
}

# Partition pins: inputs on the west edge, outputs on the south edge, signals on Metal5 or below
set top_layer [setting MAX_ROUTING_LAYER]
result [expr {$top_layer eq "Metal5"}] routing_layer "signals limited to $top_layer"
set limit [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set on_pad 0
      foreach pad $pads {
        set pad_box [$pad getBBox]
        if {[$box xMin] < [$pad_box xMax] + 80 * $dbu && [$box xMax] > [$pad_box xMin] - 80 * $dbu \
            && [$box yMin] < [$pad_box yMax] + 80 * $dbu && [$box yMax] > [$pad_box yMin] - 80 * $dbu} {
          set on_pad 1
        }
      }
      if {!$on_pad && [$layer getRoutingLevel] > $limit} {
        lappend high_pins [$bterm getName]
      }
    }
  }
  if {[$bterm getIoType] ne "INOUT" && $level ne "placid_rip"} {
    set box [$bterm getBBox]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set on_edge [expr {[$box yMin] == [$die yMin]}]
    } else {
      set on_edge [expr {[$box xMin] == [$die xMin]}]
    }
    if {!$on_edge} {
      lappend high_pins "[$bterm getName] off its edge"
    }
  }
}
foreach partition $partitions {
  foreach mterm [[$partition getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend high_pins "[$partition getName]/[$mterm getName]"
        }
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] pins "[llength $high_pins] signal pins above $top_layer or off their edge [lrange $high_pins 0 4]"

# Pads: each side's order and its gaps beside supply pads
if {[llength $pads] > 0} {
  set side_pads {NORTH {} EAST {} SOUTH {} WEST {}}
  foreach pad $pads {
    if {![string match u_pad_* [$pad getName]]} {
      continue
    }
    set box [$pad getBBox]
    if {[$box yMax] == [$die yMax] - [expr {round(([setting IO_SEALRING_OFFSET] + [setting IO_BONDPAD_SIZE]) * $dbu)}]} {
      dict lappend side_pads NORTH [list [$box xMin] [$box xMax] [$pad getName]]
    } elseif {[$box yMin] == [$die yMin] + round(([setting IO_SEALRING_OFFSET] + [setting IO_BONDPAD_SIZE]) * $dbu)} {
      dict lappend side_pads SOUTH [list [$box xMin] [$box xMax] [$pad getName]]
    } elseif {[$box xMax] == [$die xMax] - round(([setting IO_SEALRING_OFFSET] + [setting IO_BONDPAD_SIZE]) * $dbu)} {
      dict lappend side_pads EAST [list [$box yMin] [$box yMax] [$pad getName]]
    } else {
      dict lappend side_pads WEST [list [$box yMin] [$box yMax] [$pad getName]]
    }
  }
  foreach side {NORTH EAST SOUTH WEST} {
    set planned {}
    foreach token [setting PADS_$side] {
      if {$token ne "~"} {
        lappend planned u_pad_$token
      }
    }
    set placed [lsort -integer -index 0 [dict get $side_pads $side]]
    set names [lmap item $placed {lindex $item 2}]
    result [expr {$names eq $planned}] pads/[string tolower $side] \
      "[llength $names] pads [expr {$names eq $planned ? "in the planned order" : "out of order: $names"}]"

    # Supply pads never abut another pad
    set abutting {}
    for {set i 1} {$i < [llength $placed]} {incr i} {
      lassign [lindex $placed [expr {$i - 1}]] low high previous
      lassign [lindex $placed $i] next_low next_high next
      set supply [expr {[regexp {_(vdd|vss|iovdd|iovss)_} $previous] || [regexp {_(vdd|vss|iovdd|iovss)_} $next]}]
      if {$supply && [um [expr {$next_low - $high}]] < [setting SUPPLY_PAD_GAP] - 1e-6} {
        lappend abutting "$previous $next"
      }
    }
    result [expr {[llength $abutting] == 0}] pad_gaps/[string tolower $side] \
      "[llength $abutting] supply pads closer than $::env(SUPPLY_PAD_GAP) um to a neighbour"
  }

  # Signal pad groups on the east and south sides sit in the middle, contiguous
  foreach side {EAST SOUTH} {
    set group {}
    foreach item [lsort -integer -index 0 [dict get $side_pads $side]] {
      if {![regexp {_(vdd|vss|iovdd|iovss)_} [lindex $item 2]]} {
        lappend group $item
      }
    }
    set contiguous 1
    for {set i 1} {$i < [llength $group]} {incr i} {
      if {[lindex $group $i 0] != [lindex $group [expr {$i - 1}] 1]} {
        set contiguous 0
      }
    }
    set middle [expr {($side eq "EAST" ? [$die yMin] + [$die yMax] : [$die xMin] + [$die xMax]) / 2.0}]
    set group_middle [expr {([lindex $group 0 0] + [lindex $group end 1]) / 2.0}]
    set offset [um [expr {abs($group_middle - $middle)}]]
    result [expr {$contiguous && $offset <= [setting IO_WIDTH]}] pad_group/[string tolower $side] \
      [format "%d signal pads, %s, %.1f um from the middle" [llength $group] \
        [expr {$contiguous ? "contiguous" : "with gaps"}] $offset]
  }
}

# Scan chains: trace each from its input, through buffers, lockups and the partition
proc loads_of {net} {
  global reached_nets
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    lappend reached_nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc trace_chain {block start_net end_name scan_flop lockup partition_lengths} {
  set net $start_net
  set length 0
  set last ""
  set visited {}
  while 1 {
    set next ""
    set end_reached 0
    set ::reached_nets {}
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {"[$inst getName]/$pin" eq $end_name} {
        set end_reached 1
      } elseif {$master eq $scan_flop && $pin eq "SCD"} {
        lappend next [list flop $inst]
      } elseif {$master eq $lockup && $pin eq "D"} {
        lappend next [list lockup $inst]
      } elseif {[string match *scan_out_mux* [$inst getName]] && $pin eq "A1"} {
        lappend next [list mux $inst]
      } elseif {[string match scan_in_gate_* [$inst getName]] && $pin eq "A"} {
        lappend next [list gate $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin match index]} {
        lappend next [list partition $inst $index]
      }
    }
    foreach reached $::reached_nets {
      foreach bterm [$reached getBTerms] {
        if {[$bterm getName] eq $end_name} {
          set end_reached 1
        }
      }
    }
    if {$end_reached && $next eq ""} {
      return [list $length $last ok]
    }
    if {[llength $next] != 1} {
      return [list $length $last "[llength $next] scan loads after [expr {$last eq "" ? "the input" : [$last getName]}]"]
    }
    lassign [lindex $next 0] kind inst index
    if {[dict exists $visited $inst]} {
      return [list $length $last "loop at [$inst getName]"]
    }
    dict set visited $inst 1
    switch $kind {
      flop {
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
      }
      lockup { set net [[$inst findITerm Q] getNet] }
      mux { set net [[$inst findITerm X] getNet] }
      gate {
        set enable [[$inst findITerm B] getNet]
        if {$enable eq "NULL" || [$enable getName] ne [[start_net $block [setting SCAN_ENABLE]] getName]} {
          return [list $length $last "[$inst getName] is not gated by the scan enable"]
        }
        set net [[$inst findITerm X] getNet]
      }
      partition {
        incr length [lindex $partition_lengths $index]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list $length $last "chain open after [$inst getName]"]
    }
  }
}

proc start_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

set scan_flop [setting SCAN_FLOP]
set lockup [setting SCAN_LOCKUP]
set flops 0
set stitched 0
set spares [setting SPARE_PREFIX]
foreach inst $cells {
  if {[[$inst getMaster] getName] eq $scan_flop && ![string match $spares* [$inst getName]]} {
    incr flops
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
# Flip-flops that the RTL keeps off the chains must match the setting and have their scan enable tied low
set off_chain_patterns [expr {[info exists ::env(SCAN_OFF_CHAIN)] ? $::env(SCAN_OFF_CHAIN) : {}}]
set non_scan 0
set off_chain 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $name] || $name eq $scan_flop} {
    continue
  }
  set listed 0
  foreach pattern $off_chain_patterns {
    if {[string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  set enable [$inst findITerm SCE]
  set tied 0
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    foreach iterm [[$enable getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tielo [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$listed && $tied} {
    incr off_chain
  } else {
    incr non_scan
  }
}
result [expr {$non_scan == 0}] scan_flops "$flops scan flops, $off_chain kept off the chains with scan enable tied low, $non_scan flops without scan"

# Partition chains, traced in the partition's own placed database
set partition_lengths {}
set partition_flops 0
if {[llength $partitions] > 0} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db [setting SCAN_PARTITION_DB]
  set partition_block [[$partition_db getChip] getBlock]
  for {set c 0} {$c < 4} {incr c} {
    lassign [trace_chain $partition_block [start_net $partition_block "scan_in\[$c\]"] "scan_out\[$c\]" \
      $scan_flop $lockup {}] length last status
    lappend partition_lengths $length
    incr partition_flops $length
    result [expr {$status eq "ok"}] scan_partition_chain_$c "$length flops, $status"
  }
}

if {$stitched == 0} {
  puts "scan chains not stitched yet: $flops flops here, $partition_flops in partitions, [setting SCAN_CHAINS] chains planned"
} else {
  set lengths {}
  set chain_flops 0
  for {set c 0} {$c < [setting SCAN_CHAINS]} {incr c} {
    set start [start_net $block [lindex [setting SCAN_IN] $c]]
    if {$start eq "NULL"} {
      result 0 scan_chain_$c "no scan input at [lindex $::env(SCAN_IN) $c]"
      continue
    }
    lassign [trace_chain $block $start [lindex [setting SCAN_OUT] $c] $scan_flop $lockup $partition_lengths] \
      length last status
    lappend lengths $length
    set avoided 0
    foreach pattern [setting SCAN_AVOID_LAST] {
      if {$last ne "" && [string match $pattern [$last getName]]} {
        set avoided 1
      }
    }
    result [expr {$status eq "ok" && !$avoided}] scan_chain_$c \
      "$length flops, ends on [expr {$last eq "" ? "nothing" : [$last getName]}], $status"
  }
  if {[llength $lengths] > 0} {
    set total [tcl::mathop::+ {*}$lengths]
    set mean [expr {double($total) / [llength $lengths]}]
    set spread [expr {$mean > 0 ? ([expr max([join $lengths ,])] - [expr min([join $lengths ,])]) / $mean : 1.0}]
    result [expr {$spread <= [setting SCAN_BALANCE] / 100.0}] scan_balance \
      [format "lengths %s, spread %.1f%% of the mean, limit %s%%" $lengths [expr {100 * $spread}] $::env(SCAN_BALANCE)]
    result [expr {$total == $flops + $partition_flops}] scan_coverage \
      "$total flops on chains of [expr {$flops + $partition_flops}]"
  }
}

finish
