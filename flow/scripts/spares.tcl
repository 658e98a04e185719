# Spare cells for the line-buffer write path

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

# Centre the cluster on the line buffers' data inputs, where the shared write word ends
set x_sum 0
set y_sum 0
set pins 0
foreach pattern $::env(SPARE_NEAR_MACROS) {
  foreach iterm [[find_macro $pattern] getITerms] {
    if {[string match $::env(SPARE_NEAR_PINS) [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr pins
    }
  }
}
set centre_x [expr {$x_sum / $pins}]
set centre_y [expr {$y_sum / $pins}]
puts "spare cluster centred at ([dbu_to_um $centre_x], [dbu_to_um $centre_y]) um over $pins pins"

# Rows nearest the centre first, alternately above and below
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x} {
    lappend rows [list [expr {abs([$box yMin] - $centre_y)}] $row]
  }
}
set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]

# Nets the spares hold their inputs on, and the flops' clock and reset
set clock_net [find_net $::env(SPARE_CLOCK)]
set reset_net [find_net $::env(SPARE_RESET)]
set tie_master [find_master [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

# Fill the rows from the left end of a cluster as wide as SPARE_CLUSTER_WIDTH
set cluster_left [expr {$centre_x - [um_to_dbu $::env(SPARE_CLUSTER_WIDTH)] / 2}]
set row_index 0
set row [lindex $rows 0]
set site_width [[$row getSite] getWidth]
set cursor [expr {[[$row getBBox] xMin] + (($cluster_left - [[$row getBBox] xMin]) / $site_width) * $site_width}]
set cluster_right [expr {$cursor + [um_to_dbu $::env(SPARE_CLUSTER_WIDTH)]}]
proc place_spare {inst} {
  global row rows row_index cursor cluster_left cluster_right site_width
  set width [[$inst getMaster] getWidth]
  if {$cursor + $width > $cluster_right} {
    incr row_index
    set row [lindex $rows $row_index]
    set cursor [expr {[[$row getBBox] xMin] + (($cluster_left - [[$row getBBox] xMin]) / $site_width) * $site_width}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $cursor [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set cursor [expr {$cursor + $width}]
}

# Spread the antenna diodes evenly through the cluster, so that every spare gate has one a few sites away
set order {}
set diodes {}
foreach {master_name count} $::env(SPARE_CELLS) {
  for {set i 0} {$i < $count} {incr i} {
    if {$master_name eq [lindex $::env(DIODE_CELL) 0]} {
      lappend diodes $master_name
    } else {
      lappend order $master_name
    }
  }
}
set step [expr {([llength $order] + [llength $diodes]) / double(max(1, [llength $diodes]))}]
for {set i 0} {$i < [llength $diodes]} {incr i} {
  set order [linsert $order [expr {int(($i + 0.5) * $step)}] [lindex $diodes $i]]
}

set report [open $::env(LEVEL_DIR)/spares.rpt w]
set tie_net ""
set tie_loads 0
set spare_index 0
foreach master_name $order {
  set master [find_master $master_name]
  set inst [odb::dbInst_create $block $master "$::env(SPARE_PREFIX)${spare_index}_$master_name"]
  incr spare_index
  place_spare $inst
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    switch [$mterm getName] {
      CLK { $iterm connect $clock_net }
      RESET_B { $iterm connect $reset_net }
      default {
        # Hold each input low from a tie cell shared by a few pins
        if {$tie_net eq "" || $tie_loads >= $::env(SPARE_TIE_LOADS)} {
          set tie [odb::dbInst_create $block $tie_master "$::env(SPARE_PREFIX)tie_$spare_index"]
          place_spare $tie
          set tie_net [odb::dbNet_create $block "$::env(SPARE_PREFIX)low_$spare_index"]
          [$tie findITerm $tie_pin] connect $tie_net
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
    }
  }
  # Keep the optimizer off the logic spares. Flops stay free, since the clock tree
  # builder stops on a dont_touch register.
  if {![is_flop $master]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach {master_name count} $::env(SPARE_CELLS) {
  report_line $report $master_name $count
}
report_line $report rows_used [expr {$row_index + 1}]
close $report
puts [exec cat $::env(LEVEL_DIR)/spares.rpt]
global_connect

write_db $stage_output
