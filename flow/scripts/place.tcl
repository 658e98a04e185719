# Placement

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

set density $::env(PLACE_DENSITY)

# Buffer the ports of a block without pads, so that a cell of its own takes each input and drives
# each output. buffer_ports leaves out inputs under case analysis (the scan enable), which get
# theirs by hand.
if {!$::env(DONT_BUFFER_PORTS)} {
  buffer_ports
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || \
        [$bterm getName] in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0 || ([llength $loads] == 1 && \
        [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
      continue
    }
    insert_buffer -buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0] -net [$net getName] \
      -buffer_name input_[regsub -all {\W} [$bterm getName] _]
  }
}

# Place cells once with the pins free, then the partition's pins, then cells again
if {$design eq "sort_network"} {
  global_placement -skip_io -density $density

  # Inputs on the west edge with the clock at its middle, outputs on the south edge
  set die [$block getDieArea]
  set middle [dbu_to_um [expr {([$die yMin] + [$die yMax]) / 2}]]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk_core"} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs [$bterm getName]
    } else {
      lappend inputs [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names clk_core -region "left:[expr {$middle - 5}]-[expr {$middle + 5}]"
  set_io_pin_constraint -pin_names $inputs -region left:*
  set_io_pin_constraint -pin_names $outputs -region bottom:*
  place_pins -hor_layers $::env(PIN_LAYER_WEST) -ver_layers $::env(PIN_LAYER_SOUTH) \
    -min_distance 2 -corner_avoidance 20

  # Widen the clock pin where it was placed. The top's trunk reaches it with a double-width
  # wire, whose edges a minimum pin left over the obstruction that covers the partition.
  set box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
  set y [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name clk_core -layer $::env(PIN_LAYER_WEST) -location [list 0 $y] \
    -pin_size $::env(CLOCK_PIN_SIZE) -force_to_die_boundary
}
global_placement -density $density -routability_driven -timing_driven

# Move the spare cluster onto the registers it would serve, now that they are placed: by whole sites
# and by pairs of rows, so that every spare keeps a legal site and orientation
if {[info exists ::env(SPARE_NEAR_CELLS)]} {
  set served [centroid $::env(SPARE_NEAR_CELLS)]
  set spares [centroid $::env(SPARE_PREFIX)*]
  set site [[lindex [$block getRows] 0] getSite]
  set dx [expr {round(double([lindex $served 0] - [lindex $spares 0]) / [$site getWidth]) * [$site getWidth]}]
  set pair [expr {2 * [$site getHeight]}]
  set dy [expr {round(double([lindex $served 1] - [lindex $spares 1]) / $pair) * $pair}]
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $inst setPlacementStatus FIRM
    }
  }
  puts [format "spares moved by (%.2f, %.2f) um" [dbu_to_um $dx] [dbu_to_um $dy]]
}

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design

# repair_design passes over nets under case analysis, whose slew, capacitance and fanout sign-off
# still checks. Repair the nets of these ports (name and value) with their case lifted, then set it.
if {[info exists ::env(CASE_REPAIR_PORTS)]} {
  foreach {port value} $::env(CASE_REPAIR_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach {port value} $::env(CASE_REPAIR_PORTS) {
    set_case_analysis $value [get_ports $port]
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup paths at the slow corner
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 20 -repair_tns 100
detailed_placement
check_placement -verbose

# Check every supply pin reaches the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report how far the spares stand from the registers they would serve
if {[info exists ::env(SPARE_NEAR_CELLS)]} {
  set served [centroid $::env(SPARE_NEAR_CELLS)]
  set spares [centroid $::env(SPARE_PREFIX)*]
  if {$served ne "" && $spares ne ""} {
    set distance [expr {abs([lindex $served 0] - [lindex $spares 0]) + abs([lindex $served 1] - [lindex $spares 1])}]
    puts [format "spares stand %.0f um (x plus y) from the centre of %d cells matching %s" \
      [dbu_to_um $distance] [lindex $served 2] $::env(SPARE_NEAR_CELLS)]
  }
}

# Spare antenna diodes beside the registers at the far ends of the late change's long nets, where a
# metal-only ECO can take one within a few sites of the pin that needs it. Each input is held low by a
# tie cell shared with nearby diodes, as the cluster's spares are.
if {[info exists ::env(SPARE_DIODES_BESIDE)]} {
  set diode_master [find_master [lindex $::env(DIODE_CELL) 0]]
  set tie_master [find_master [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
  set diodes {}
  set diode_ties {}
  foreach {prefix count} $::env(SPARE_DIODES_BESIDE) {
    set escaped [string map {[ \\[ ] \\]} $prefix]
    set targets {}
    foreach inst [$block getInsts] {
      if {[string equal -length [string length $escaped] $escaped [$inst getName]]} {
        lappend targets $inst
      }
    }
    if {[llength $targets] != 1} {
      error "[llength $targets] instances start with $prefix"
    }
    set target [lindex $targets 0]
    for {set i 0} {$i < $count} {incr i} {
      set diode [odb::dbInst_create $block $diode_master "$::env(SPARE_PREFIX)diode_[llength $diodes]_[$diode_master getName]"]
      $diode setOrient [$target getOrient]
      $diode setLocation {*}[$target getLocation]
      $diode setPlacementStatus PLACED
      lappend diodes [list $diode $target]
    }
  }

  # Share a tie among the diodes of one spot
  set tie_reach [um_to_dbu 40]
  set ties {}
  foreach record $diodes {
    set diode [lindex $record 0]
    lassign [$diode getLocation] x y
    set tie_net ""
    foreach tie $ties {
      lassign $tie tie_x tie_y net loads
      if {abs($tie_x - $x) + abs($tie_y - $y) <= $tie_reach && $loads < $::env(SPARE_TIE_LOADS)} {
        set tie_net $net
        break
      }
    }
    if {$tie_net eq ""} {
      set tie [odb::dbInst_create $block $tie_master "$::env(SPARE_PREFIX)tie_diode_[llength $ties]"]
      $tie setOrient [$diode getOrient]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "$::env(SPARE_PREFIX)low_diode_[llength $ties]"]
      [$tie findITerm $tie_pin] connect $tie_net
      lappend ties [list $x $y $tie_net 0]
      lappend diode_ties $tie
    }
    [$diode findITerm [lindex $::env(DIODE_CELL) 1]] connect $tie_net
    set ties [lmap tie $ties {expr {[lindex $tie 2] eq $tie_net ? [lreplace $tie 3 3 [expr {[lindex $tie 3] + 1}]] : $tie}}]
  }

  # Legalize them beside their registers, then hold them there
  detailed_placement
  check_placement -verbose
  foreach inst [concat [lmap record $diodes {lindex $record 0}] $diode_ties] {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
  global_connect
  set farthest 0.0
  foreach record $diodes {
    lassign $record diode target
    set box [$diode getBBox]
    set target_box [$target getBBox]
    set gap [expr {max(0, [$target_box xMin] - [$box xMax], [$box xMin] - [$target_box xMax]) \
      + max(0, [$target_box yMin] - [$box yMax], [$box yMin] - [$target_box yMax])}]
    set farthest [expr {max($farthest, [dbu_to_um $gap])}]
  }
  puts [format "spare diodes: %d beside %d registers on %d ties, the farthest %.2f um from its register" \
    [llength $diodes] [llength [lsort -unique [lmap record $diodes {lindex $record 1}]]] [llength $ties] $farthest]
}

# Report timing at the slow corner
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/timing_report.tcl

check_kept_cells
write_db $stage_output
