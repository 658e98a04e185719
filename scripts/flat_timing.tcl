# Flat timing of placid_rip with sort_network's netlist, one mode and corner
#
# Run by scripts/flat_timing.sh, which sets FLAT_MODE, FLAT_CORNER, FLAT_TOP and FLAT_PARTITION (netlists),
# FLAT_TOP_SPEF and FLAT_PARTITION_SPEF (SPEF files, or empty where there is none), FLAT_CONSTRAINTS (the folder
# of placid_rip_MODE.sdc) and FLAT_CLOCKS.

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

proc result {args} {
  puts "flat_timing: result $::mode $::corner [join $args]"
}

# Read the corner's views
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells pads memories
read_liberty $library/$cells.lib
read_liberty $library/$pads.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$memories.lib
}

# Link the chip with the partition's netlist in place of its abstract
read_verilog $::env(FLAT_PARTITION)
read_verilog $::env(FLAT_TOP)
link_design placid_rip

# Read each level's parasitics and count the loaded nets left without
set missing 0
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  incr missing
}
if {$::env(FLAT_PARTITION_SPEF) ne ""} {
  read_spef -path u_sort_network $::env(FLAT_PARTITION_SPEF)
} else {
  incr missing
}
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set unannotated 0
set dangling 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set partial 1
  }
  if {![regexp {^ (\S+)$} $line match name]} {
    continue
  }

  # An output left open drives nothing and needs no parasitics, and neither does a pad's pin whose
  # only loads have no Liberty view (the bond pad above it)
  set pin [sta::find_pin $name]
  set loads 1
  if {$pin ne "NULL" && !$partial} {
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
      set pins [$net pin_iterator]
      while {[$pins has_next]} {
        set load [$pins next]
        if {[$load is_load] && $load ne $pin && ([$load is_top_level_port] || [$load liberty_port] ne "NULL")} {
          incr loads
        }
      }
      $pins finish
    }
  }
  if {$loads} {
    if {$unannotated < 5} {
      puts "flat_timing: $mode $corner: no parasitics for the net of $name"
    }
    incr unannotated
  } else {
    incr dangling
  }
}
puts "flat_timing: $mode $corner: $dangling outputs without a timed load left aside"
result spef_missing $missing unannotated $unannotated

# Constrain the mode, with the tree propagated unless clocks are asked to stay ideal before the tree is built
set constraints $::env(FLAT_CONSTRAINTS)/placid_rip_$mode.sdc
if {$::env(FLAT_CLOCKS) eq "ideal"} {
  read_sdc $constraints
} else {
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
}
puts "flat_timing: $mode $corner: [llength [all_registers]] registers, [llength [get_clocks *]] clocks"

# Setup and hold, worst and total
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  result $check [format %.4f $worst] [format %.4f $total]
  if {$worst < 0} {
    report_checks -path_delay $side -group_path_count 5 -digits 3 -format end
    report_checks -path_delay $side -digits 3 -fields {slew cap fanout}
  }
}

# Shift hold of each stitched link, when a links file names them
proc link_pin {name pin} {
  foreach form [list $name [string map {/ \\/} $name]] {
    set found [get_pins -quiet $form/$pin]
    if {[llength $found] == 1} {
      return $found
    }
  }
  error "no pin $name/$pin"
}
proc link_hold {pin} {
  set text [sta::redirect_string_begin; report_checks -to $pin -path_delay min -format full_clock_expanded -digits 3; sta::redirect_string_end]
  set arrivals {}
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s+\S+\s+(-?[0-9.]+) [v^] \S+/CLK \(sg13g2_sdfrbp_1\)} $line -> time]} {
      lappend arrivals $time
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    }
  }
  if {[llength $arrivals] != 2 || $slack eq ""} {
    error "no flip-flop to flip-flop hold path into [get_full_name $pin]"
  }
  return [list {*}$arrivals $slack]
}
if {$mode eq "shift" && [info exists ::env(FLAT_LINKS)] && $::env(FLAT_LINKS) ne ""} {
  set channel [open $::env(FLAT_LINKS)]
  foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line flop launch capture
    set first [link_hold [link_pin $flop SCD]]
    set second [link_hold [link_pin $capture SCD]]
    result link [string map {\\ ""} $flop] {*}$first {*}$second
  }
  close $channel
}
