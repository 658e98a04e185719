# Starting utilization of the top and the partition

set root [file dirname [file dirname [file normalize [info script]]]]
set top_file $root/build/placid_rip/place.odb
if {[info exists ::env(UTIL_TOP)] && $::env(UTIL_TOP) ne ""} {
  set top_file $::env(UTIL_TOP)
}
set partition_file $root/build/sort_network/place.odb
if {[info exists ::env(UTIL_PARTITION)] && $::env(UTIL_PARTITION) ne ""} {
  set partition_file $::env(UTIL_PARTITION)
}

proc fail {reason} {
  puts "utilization: FAIL, $reason"
  exit 1
}

# Measure an instance inside the core, in um2
proc inside_core {inst core dbu} {
  set box [$inst getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  return [expr {max($dx, 0) * double(max($dy, 0)) / ($dbu * $dbu)}]
}

# Read one level and sort its instances by master class
proc measure {level file} {
  if {![file isfile $file]} {
    fail "no database for $level at $file"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
    fail "cannot read $file ($message)"
  }
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  if {[$core dx] <= 0 || [$core dy] <= 0} {
    fail "$level in $file has no core area"
  }

  # Refuse a routed database, whose tree, repair buffers and spare changes would count as placed cells
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      fail "$level in $file is routed (net [$net getName] has wires), give the placed database"
    }
  }

  # Count every core cell but fill and decap as a cell, as the floorplan check does, so antenna diodes and
  # tap cells count. Macros differ: the floorplan check takes each whole outline and this script only its
  # part inside the core, which is the same while the flow keeps every macro inside the core.
  set figures [dict create level $level block $block core $core die $die dbu $dbu \
    sram_area 0.0 partition_area 0.0 partitions 0 srams 0 pads 0 ring 0 unplaced 0 \
    cells {0 0.0} fill {0 0.0} decap {0 0.0} tap {0 0.0} antenna {0 0.0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isPad] || $type eq "COVER"} {
      dict incr figures [expr {$type eq "PAD_SPACER" || $type eq "COVER" ? "ring" : "pads"}]
    } elseif {[$master isBlock]} {
      if {$name eq "sort_network"} {
        dict incr figures partitions
        dict set figures partition_area [expr {[dict get $figures partition_area] + [inside_core $inst $core $dbu]}]
      } else {
        dict incr figures srams
        dict set figures sram_area [expr {[dict get $figures sram_area] + [inside_core $inst $core $dbu]}]
      }
    } elseif {[string match sg13g2_decap* $name]} {
      set group decap
    } elseif {[string match sg13g2_fill* $name]} {
      set group fill
    } elseif {[$master isCore]} {
      set group cells
      if {![$inst isPlaced]} {
        dict incr figures unplaced
      }
      if {$type eq "CORE_ANTENNACELL"} {
        lassign [dict get $figures antenna] count total
        dict set figures antenna [list [incr count] [expr {$total + $size}]]
      } elseif {$type eq "CORE_WELLTAP"} {
        lassign [dict get $figures tap] count total
        dict set figures tap [list [incr count] [expr {$total + $size}]]
      }
    }
    if {[info exists group]} {
      lassign [dict get $figures $group] count total
      dict set figures $group [list [incr count] [expr {$total + $size}]]
      unset group
    }
  }
  lassign [dict get $figures cells] cell_count cell_area
  if {$cell_count == 0} {
    fail "$level in $file has no standard cells"
  }
  if {[dict get $figures unplaced] > 0} {
    fail "$level in $file has [dict get $figures unplaced] of $cell_count cells unplaced, give the placed database"
  }

  # Print the level's row
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set macro_area [expr {[dict get $figures sram_area] + [dict get $figures partition_area]}]
  dict set figures cell_area $cell_area
  dict set figures core_area $core_area
  dict set figures macro_area $macro_area
  dict set figures starting [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "%-13s %6.1f x %6.1f %12.1f %12.1f %12.1f %7.2f%% %7.2f%%" $level \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area $macro_area $cell_area \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [dict get $figures starting]]
  return $figures
}

puts "utilization at placement of $top_file and $partition_file"
puts [format "%-13s %15s %12s %12s %12s %8s %8s" level "die (um)" "core (um2)" "macros (um2)" "cells (um2)" cells% starting%]
set top [measure placid_rip $top_file]
set partition [measure sort_network $partition_file]
if {[dict get $top partitions] != 1} {
  fail "[dict get $top partitions] sort_network instances at the top in $top_file"
}

# Say what each row counts and leaves out
foreach figures [list $top $partition] {
  set level [dict get $figures level]
  set block [dict get $figures block]
  set blockages [llength [$block getBlockages]]
  puts [format "%s: %d cells, %d SRAMs (%.1f um2), %d sort_network outline (%.1f um2), macros by outline without halos" $level \
    [lindex [dict get $figures cells] 0] [dict get $figures srams] [dict get $figures sram_area] \
    [dict get $figures partitions] [dict get $figures partition_area]]
  puts "$level: $blockages placement blockages and [llength [$block getObstructions]] obstructions, not counted as macros"
  foreach group {antenna tap} {
    lassign [dict get $figures $group] count size
    lappend counted [format "%s %d (%.1f um2)" $group $count $size]
  }
  puts "$level: physical-only cells counted in the cell area: [join $counted {, }]"
  foreach group {fill decap} {
    lassign [dict get $figures $group] count size
    lappend physical [format "%s %d (%.1f um2)" $group $count $size]
  }
  puts "$level: physical-only cells left out of the cell area: [join $physical {, }]"
  unset counted physical
  puts "$level: [dict get $figures pads] pads and [dict get $figures ring] corner, filler and bond pad cells in the ring, not counted"
}

# Size the die at 53% starting utilization
set dbu [dict get $top dbu]
set die [dict get $top die]
set core [dict get $top core]
set die_side [expr {[$die dx] / double($dbu)}]
set margin [expr {max([$die dx] - [$core dx], [$die dy] - [$core dy]) / double($dbu)}]
set core_side [expr {sqrt(([dict get $top cell_area] + [dict get $top macro_area]) / 0.53)}]
set die_from_utilization [expr {$core_side + $margin}]
puts [format "placid_rip at 53%% of this database's cells, SRAMs and partition: core side %.1f um, die side %.1f um (%.0f um2) with the actual %.1f um of margin; actual die %.1f um (%.0f um2)" \
  $core_side $die_from_utilization [expr {$die_from_utilization ** 2}] $margin $die_side [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]

# Size the die from the pads, packed without fillers between the corners
set block [dict get $top block]
set ring_end [expr {[$die dx] / double($dbu)}]
foreach side {west east north south} {
  dict set pad_rows $side 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match *Corner* [$master getName]]} {
    set ring_end [expr {min($ring_end, ([$box xMax] - [$die xMin]) / double($dbu))}]
  } elseif {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
    set distances [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set length [expr {($side eq "west" || $side eq "east" ? [$box getDY] : [$box getDX]) / double($dbu)}]
    dict set pad_rows $side [expr {[dict get $pad_rows $side] + $length}]
  }
}
set longest [lindex [lsort -stride 2 -index 1 -real -decreasing $pad_rows] 0]
set die_from_pads [expr {[dict get $pad_rows $longest] + 2 * $ring_end}]
puts [format "placid_rip pads: %s edge %.1f um of pads, die side %.1f um with corners and ring at both ends" \
  $longest [dict get $pad_rows $longest] $die_from_pads]

# Measure the north SRAM row as placed
set row_end [$core xMin]
set row_width 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sort_network" && [$box yMax] == [$core yMax]} {
    set row_end [expr {max($row_end, [$box xMax])}]
    set row_width [expr {$row_width + [$box getDX] / double($dbu)}]
  }
}
set row_gap [expr {([$core xMax] - $row_end) / double($dbu)}]
puts [format "placid_rip north SRAM row: %.1f um of SRAM, ends %.1f um from the core's east edge" $row_width $row_gap]

# Name the figure that sets the die
# Allow 10 um because the flow rounds the die side up from the largest figure.
if {$die_from_utilization >= $die_side - 10.0} {
  set setter "53% utilization"
} elseif {$die_from_pads >= $die_side - 10.0} {
  set setter "the $longest pads"
} else {
  set setter "the north SRAM row (neither pads nor 53% reach the die)"
}
puts "placid_rip die set by $setter, on this database's cells"

# Judge both levels against the specification's 53% starting utilization, 0.2 points either way
set target 53.0
set tolerance 0.2
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set outside {}
set judged {}
foreach figures [list $top $partition] {
  set level [dict get $figures level]
  set starting [dict get $figures starting]
  set within [expr {$starting >= $low && $starting <= $high}]
  puts [format "%s: starting utilization %.2f%% at placement, %s %.1f to %.1f%%" $level $starting \
    [expr {$within ? "within" : "outside"}] $low $high]
  lappend judged [format "%s %.2f%%" $level $starting]
  if {!$within} {
    lappend outside [format "%s %.2f%%" $level $starting]
  }
}
if {[llength $outside] > 0} {
  fail [format "%s starting at placement, outside %.1f +/- %.1f%%" [join $outside " and "] $target $tolerance]
}
puts [format "utilization: PASS, %s starting at placement, within %.1f +/- %.1f%%; die %.1f um set by %s" \
  [join $judged " and "] $target $tolerance $die_side [string trim [lindex [split $setter (] 0]]]
