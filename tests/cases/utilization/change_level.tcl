# Changed copy of a placed level

set db [odb::dbDatabase_create]
odb::read_db $db $::env(SOURCE_DATABASE)
set block [[$db getChip] getBlock]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Sum the occupied area in dbu2: core cells but fill and decap, and macros inside the core
proc occupied {block} {
  set core [$block getCoreArea]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set dx [expr {max(min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin]), 0)}]
      set dy [expr {max(min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]), 0)}]
      incr area [expr {$dx * $dy}]
    } elseif {[$master isCore] && ![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name]} {
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  return $area
}

proc starting {block} {
  set core [$block getCoreArea]
  return [expr {100.0 * [occupied $block] / ([$core dx] * double([$core dy]))}]
}

puts [format "%s starts at %.2f%% in %s" $level [starting $block] $::env(SOURCE_DATABASE)]
set core [$block getCoreArea]

# Apply one change: core PERCENT, cells MASTER PERCENT, wire or unplace
lassign $::env(CHANGE) change first second
switch $change {
  core {
    # Move the east edge for the wanted figure, keeping every macro inside
    set width [expr {round([occupied $block] / ($first / 100.0) / [$core dy])}]
    set east [expr {[$core xMin] + $width}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] > $east} {
        error "[$inst getName] would leave the core"
      }
    }

    # Widen the die where the core would leave it, keeping the east margin
    set die [$block getDieArea]
    set margin [expr {[$die xMax] - [$core xMax]}]
    if {$east > [$die xMax]} {
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {$east + $margin}] [$die yMax]]
      puts [format "widened the die of %s to %.2f um" $level [expr {($east + $margin - [$die xMin]) / double($dbu)}]]
    }
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $east [$core yMax]]
    puts [format "moved the core's east edge of %s by %.2f um" $level [expr {($east - [$core xMax]) / double($dbu)}]]
  }
  cells {
    # Stack cells at the core's corner until the figure is reached
    set master [$db findMaster $first]
    if {$master eq "NULL"} {
      error "no master $first"
    }
    set missing [expr {$second / 100.0 * [$core dx] * double([$core dy]) - [occupied $block]}]
    set count [expr {int(ceil($missing / ([$master getWidth] * double([$master getHeight]))))}]
    if {$count <= 0} {
      error "$level is already at or above $second%"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master added_cell_$i]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    puts "added $count $first cells to $level"
  }
  wire {
    # Route one signal net with a single Metal2 segment
    set layer [[$db getTech] findLayer Metal2]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
        break
      }
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [$core xMin] [$core yMin]
    $encoder addPoint [expr {[$core xMin] + 10 * $dbu}] [$core yMin]
    $encoder end
    puts "routed net [$net getName] of $level"
  }
  unplace {
    # Take one placed cell off its site
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
        break
      }
    }
    $inst setPlacementStatus NONE
    puts "unplaced [$inst getName] of $level"
  }
  default {
    error "unknown change $change"
  }
}

puts [format "%s now starts at %.2f%%" $level [starting $block]]
odb::write_db $db $::env(CHANGED_DATABASE)
