# Floorplan

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

# Remove synthesis buffers, keeping the RTL's own, and spread the tie cells. The kept cells' output nets stay
# dont_touch for the whole flow, since every later repair may remove buffers too, while their input pins stay free
# for the buffering of the nets that drive them.
set kept_cells {}
foreach pattern [expr {[info exists ::env(KEEP_CELLS)] ? $::env(KEEP_CELLS) : {}}] {
  set kept [get_cells -quiet $pattern]
  if {[llength $kept] == 0} {
    error "KEEP_CELLS pattern $pattern matches no cell"
  }
  lappend kept_cells {*}$kept
}
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}
remove_buffers
foreach cell $kept_cells {
  unset_dont_touch $cell
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_cell [get_lib_cells [lindex $tie 0]]
  set tie_lib [get_name [get_property [lindex $tie_cell 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/[lindex $tie 0]/[lindex $tie 1]
}

# Sum the area the core must hold, each flop at the area of the scan flop that replaces it
set scan_area [master_area $::env(SCAN_FLOP)]
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isPad]} {
    continue
  } elseif {[$master isBlock] && [string match RM_* [$master getName]]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[is_flop $master]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set report [open $::env(LEVEL_DIR)/floorplan.rpt w]
report_line $report cell_area_um2 $cell_area
report_line $report macro_area_um2 $macro_area
report_line $report partition_area_um2 $partition_area

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [dbu_to_um [$site getWidth]]
set row_height [dbu_to_um [$site getHeight]]

if {$design eq "placid_rip"} {
  # Die side: pad rows
  set ring [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
  set pad_side 0.0
  foreach side {NORTH EAST SOUTH WEST} {
    set row_length [pad_row_length $::env(PADS_$side)]
    report_line $report pad_row_[string tolower $side]_um $row_length
    set pad_side [expr {max($pad_side, $row_length + 2 * $ring)}]
  }
  report_line $report die_from_pads_um $pad_side

  # Die side: north SRAM row with the west channel, halos, the gap inside the edge-bin pair and mouths
  set halo $::env(MACRO_HALO)
  set edge_bin_width [macro_width *u_edge_bin_0*]
  set line_buffer_width [macro_width *u_line_buffer_0*]
  set row_width [expr {$::env(WEST_CHANNEL) + 4 * $halo + $::env(MACRO_PAIR_GAP) + 2 * $::env(CHANNEL_MOUTH) \
    + 2 * $edge_bin_width + $line_buffer_width}]
  set column_height [expr {2 * [macro_height *u_edge_bin_0*] + 2 * [macro_height *u_run_buffer_0*] \
    + 8 * $halo + 2 * $::env(SRAM_CHANNEL) + [macro_height *u_sort_network*]}]
  set line_column_height [expr {4 * [macro_height *u_line_buffer_0*] + 8 * $halo + 2 * $::env(LINE_CHANNEL) \
    + [macro_height *u_sort_network*]}]
  set margin [expr {$ring + $::env(CORE_MARGIN)}]
  set macro_side [expr {max($row_width, $column_height, $line_column_height) + 2 * $margin}]
  report_line $report core_from_macro_row_um $row_width
  report_line $report core_from_macro_column_um $column_height
  report_line $report core_from_line_column_um $line_column_height
  report_line $report die_from_macros_um $macro_side

  # Expected placed area: the spares exactly, with their tie cells, and the rest grown by what
  # placement adds in buffers, scan gates and ties
  set spare_area 0.0
  set tied_inputs 0
  foreach {master_name count} $::env(SPARE_CELLS) {
    set master [find_master $master_name]
    set spare_area [expr {$spare_area + $count * [master_area $master_name]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK} \
          && [$mterm getName] ni {CLK RESET_B}} {
        incr tied_inputs $count
      }
    }
  }
  set ties [expr {($tied_inputs + $::env(SPARE_TIE_LOADS) - 1) / $::env(SPARE_TIE_LOADS)}]
  set spare_area [expr {$spare_area + $ties * [master_area [lindex $::env(TIELO_CELL_AND_PORT) 0]]}]
  set placed_area [expr {$cell_area * (1.0 + $::env(PLACEMENT_AREA_GROWTH) / 100.0) + $spare_area}]
  report_line $report spare_area_um2 $spare_area
  report_line $report expected_placed_area_um2 $placed_area

  # Die side: starting utilization of the placed cells, SRAMs and the partition outline
  set core_side [expr {sqrt(($placed_area + $macro_area + $partition_area) / $utilization)}]
  set utilization_side [snap_up [expr {$core_side + 2 * $margin}] $::env(DIE_GRID)]
  report_line $report die_from_utilization_um $utilization_side
  set die_side [snap_up [expr {max($pad_side, $macro_side, $utilization_side)}] $::env(DIE_GRID)]

  # Core: whole rows and sites inside the margins, centred on the die
  set core_height [snap_down [expr {$die_side - 2 * $margin}] $row_height]
  set core_width [snap_down [expr {$die_side - 2 * $margin}] $site_width]
  set core_low [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
  set core_left [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
  set core_high [expr {$core_low + $core_height}]
  set core_right [expr {$core_left + $core_width}]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_left $core_low $core_right $core_high]
} else {
  # Core at the starting utilization of the expected placed area: the synthesized cells grown by what
  # placement adds in buffers, scan gates and ties. Whole rows to about a square, then the width in
  # sites that gives the area, since one row more or less moves a core of 600 um by 0.3 points.
  set placed_area [expr {$cell_area * (1.0 + $::env(PLACEMENT_AREA_GROWTH) / 100.0)}]
  report_line $report expected_placed_area_um2 $placed_area
  set core_height [snap_up [expr {sqrt($placed_area / $utilization)}] $row_height]
  set core_width [snap_up [expr {$placed_area / $utilization / $core_height}] $site_width]
  set margin $::env(CORE_MARGIN)
  set core_left [snap_up $margin $site_width]
  set core_low [snap_up $margin $row_height]
  set core_right [expr {$core_left + $core_width}]
  set core_high [expr {$core_low + $core_height}]
  set die_right [snap_up [expr {$core_right + $margin}] $site_width]
  set die_high [snap_up [expr {$core_high + $margin}] $row_height]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_right $die_high] \
    -core_area [list $core_left $core_low $core_right $core_high]
}

set core [$block getCoreArea]
set core_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
set die [$block getDieArea]
report_line $report die_width_um [dbu_to_um [$die dx]]
report_line $report die_height_um [dbu_to_um [$die dy]]
report_line $report core_width_um [dbu_to_um [$core dx]]
report_line $report core_height_um [dbu_to_um [$core dy]]
report_line $report core_area_um2 $core_area
report_line $report starting_utilization_pct \
  [expr {100.0 * ($cell_area + $macro_area + $partition_area) / $core_area}]
report_line $report expected_utilization_pct [expr {100.0 * ($placed_area + $macro_area + $partition_area) / $core_area}]
close $report
puts [exec cat $::env(LEVEL_DIR)/floorplan.rpt]

# Tracks and routing layers
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $stage_output
