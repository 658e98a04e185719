# Clock tree

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

# Leaves of at most CTS_CLUSTER_SIZE sinks keep the kit's fanout limit of 8 in the tree
set cts_args [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -apply_ndr none]

# Buffers of the tree's levels and leaves, where a level names them, and no dummy loads where it declines them
if {[info exists ::env(CTS_TREE_BUF)]} {
  lappend cts_args -tree_buf $::env(CTS_TREE_BUF)
}
if {[info exists ::env(CTS_SINK_BUF)]} {
  lappend cts_args -sink_clustering_buffer $::env(CTS_SINK_BUF)
}
if {[info exists ::env(CTS_DUMMY_LOADS)] && !$::env(CTS_DUMMY_LOADS)} {
  lappend cts_args -dont_use_dummy_load
}

# The top builds its own trunk and spines, and the tool builds the leaves under their taps
if {$design eq "placid_rip"} {
  source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
  lappend cts_args -clk_nets [join $leaf_nets]
}
# Time clock wires as the upper layers that the trunks take, since the platform's clock wire
# figures put the top's trunk latency about 0.5 ns above the extracted one
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
clock_tree_synthesis {*}$cts_args
if {$design eq "placid_rip"} {
  finish_clock_trunk
}

# The vector pad passes the strobe's falling edge about 0.7 ns later than its rising edge at the slow
# corner. Move the inverter ahead of the falling-edge capture registers up to the root of their tree.
proc output_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
if {[info exists ::env(CLOCK_ROOT_SINKS)]} {
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_ROOT_SINKS) [$inst getName]]} {
      continue
    }
    set driver [output_pin [[$inst findITerm CLK] getNet]]
    if {$driver eq "" || [$driver getInst] in $moved || \
        ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inverter [$driver getInst]
    set input [$inverter findITerm A]
    set net [$input getNet]
    while {[set above [output_pin $net]] ne "" && [string match sg13g2_buf_* [[[$above getInst] getMaster] getName]]} {
      set net [[[$above getInst] findITerm A] getNet]
    }
    $input disconnect
    $input connect $net
    lappend moved $inverter
    puts "clock inverter [$inverter getName] now takes [$net getName]"
  }
  if {[llength $moved] == 0} {
    error "no clock inverter drives $::env(CLOCK_ROOT_SINKS)"
  }
}

# Give the sinks that a tree buffer reaches over a long way, often round an SRAM, a buffer of their
# own beside them. Extracted, such nets put 218 ps of slew on the far pixel FIFO synchronizers at the
# typical corner, against a limit of 150 ps.
if {[info exists ::env(CLOCK_SINK_REACH)]} {
  set reach [um_to_dbu $::env(CLOCK_SINK_REACH)]
  set reach_buffer $::env(CLOCK_REACH_BUF)
  set added 0
  foreach net [$block getNets] {
    set driver [output_pin $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "" || \
        ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $x $y [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }

    # Far sinks can lie on both sides of the tree buffer: group them by half the reach around the first
    # of each group, so that no new buffer sits between two groups
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first_x first_y
      set group {}
      set rest {}
      foreach item $far {
        lassign $item x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach / 2} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set count [llength $group]
      set x_sum 0
      set y_sum 0
      foreach item $group {
        incr x_sum [lindex $item 0]
        incr y_sum [lindex $item 1]
      }
      insert_buffer -buffer_cell $reach_buffer -load_pins [lmap item $group {lindex $item 2}] \
        -buffer_name clock_reach_$added -net_name clock_reach_$added \
        -location [list [dbu_to_um [expr {$x_sum / $count}]] [dbu_to_um [expr {$y_sum / $count}]]]
      incr added
    }
  }
  puts "clock reach: $added buffers for sinks over $::env(CLOCK_SINK_REACH) um from their tree buffer"
}

# Time the built tree: the port budgets follow the mean clock arrival once it exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Size the tree's buffers to their loads, once the clocks propagate, since an ideal clock has no slew to judge
if {[info exists ::env(CLOCK_SIZE_CELLS)]} {
  size_clock_tree 1 {estimate_parasitics -placement}
  detailed_placement
  estimate_parasitics -placement
}

# Balance the top's taps, spines, partition, SRAMs and test clock inputs
if {$design eq "placid_rip"} {
  balance_clock_trunk
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# Repair setup at the slow corner and hold at both
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -max_passes $::env(REPAIR_PASSES) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

# Hold at the SRAM inputs, pin by pin, to a margin that holds once the wires are extracted. The repair
# above stops on the pixel outputs, which the output stage sets later, and can leave these pins short.
if {[info exists ::env(SRAM_PIN_GROUPS)]} {
  source $::env(FLOW_SCRIPTS)/sram_hold_repair.tcl
  estimate_parasitics -placement
  report_sram_hold "after the tree"
  repair_sram_hold $::env(ECO_SRAM_HOLD_CELL) $::env(CTS_SRAM_HOLD_MARGIN) $::env(ECO_SRAM_SETUP_MARGIN) \
    $::env(ECO_SRAM_HOLD_MAX_CELLS) sram_hold
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_sram_hold "after the SRAM repair"
}

# Report the tree and the slack
estimate_parasitics -placement
report_cts -out_file $::env(LEVEL_DIR)/cts_tree.rpt
source $::env(FLOW_SCRIPTS)/timing_report.tcl

write_db $stage_output
