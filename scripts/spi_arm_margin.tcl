# SPI arm clear margin after rst_n

set root [file normalize [file join [file dirname [info script]] ..]]

proc note {message} {
  puts "spi_arm_margin: $message"
}

proc finish {verdict message} {
  puts "spi_arm_margin: $verdict, $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    finish FAIL "$name is not set"
  }
}
set build [setting SPI_ARM_MARGIN_BUILD $root/build]
set design [setting SPI_ARM_MARGIN_DESIGN placid_rip]
set netlist [setting SPI_ARM_MARGIN_NETLIST $build/signoff/placid_rip/layout/final.v]
set parasitics [setting SPI_ARM_MARGIN_PARASITICS $build/signoff/placid_rip/parasitics]
set views [setting SPI_ARM_MARGIN_VIEWS $build/sort_network/views]
set flop_name [setting SPI_ARM_MARGIN_FLOP u_spi_regs/u_port/u_armed]
set ocv [setting SPI_ARM_MARGIN_OCV 0.05]
set corners {slow typ fast}
note "netlist $netlist"
note "parasitics [expr {$parasitics eq "none" ? "none, figures for development only" : $parasitics}]"

# Find the views and the parasitics of each corner
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set inputs [list $netlist]
foreach corner $corners {
  lassign [dict get $corner_views $corner] cells pads memories
  set files [list $library/$cells.lib $library/$pads.lib]
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend files $sram/${macro}_$memories.lib
  }
  if {$views ne ""} {
    lappend files $views/sort_network_$corner.lib
  }
  dict set liberty $corner $files
  lappend inputs {*}$files
  if {$parasitics ne "none"} {
    set found [glob -nocomplain -types f $parasitics/${corner}_*.spef]
    if {[llength $found] != 1} {
      finish FAIL "[llength $found] files match $parasitics/${corner}_*.spef, not one"
    }
    dict set spef $corner [lindex $found 0]
    lappend inputs [lindex $found 0]
  }
}
foreach file $inputs {
  if {![file isfile $file]} {
    finish FAIL "no file $file"
  }
}

# Read the views, the netlist and the parasitics
define_corners {*}$corners
foreach corner $corners {
  foreach file [dict get $liberty $corner] {
    if {[catch {read_liberty -corner $corner $file} message]} {
      finish FAIL "cannot read $file ($message)"
    }
  }
}
note "read [llength [dict get $liberty slow]] Liberty files for each of [join $corners {, }]"
if {[catch {read_verilog $netlist; link_design $design} message]} {
  finish FAIL "cannot read or link $netlist as $design ($message)"
}
if {$parasitics ne "none"} {
  foreach corner $corners {
    if {[catch {read_spef -corner $corner [dict get $spef $corner]} message]} {
      finish FAIL "cannot read [dict get $spef $corner] ($message)"
    }
    note "read [file tail [dict get $spef $corner]] for $corner"
  }
}

# Find the arm flip-flop and its clear pin
set flop [get_cells -quiet $flop_name]
if {[llength $flop] != 1} {
  finish FAIL "no instance $flop_name"
}
set clear_pin [get_pins -quiet $flop_name/RESET_B]
if {[llength $clear_pin] != 1} {
  finish FAIL "$flop_name ([get_property $flop ref_name]) has no RESET_B pin"
}
foreach port {rst_n spi_cs_n} {
  if {[llength [get_ports -quiet $port]] != 1} {
    finish FAIL "no input port $port"
  }
}

# Walk back from the clear pin through buffers and inverters to the gate that joins rst_n and chip select
set pin $clear_pin
set gate ""
for {set step 0} {$step < 32} {incr step} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    finish FAIL "[get_full_name $pin] is not connected"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    finish FAIL "the net [get_full_name $net] has [llength $drivers] cell drivers, not one"
  }
  set cell [get_cells -of_objects $drivers]
  set cell_inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $cell_inputs] > 1} {
    set gate $cell
    break
  }
  if {[llength $cell_inputs] == 0} {
    finish FAIL "the walk back from [get_full_name $clear_pin] ends at [get_full_name $cell] with no input"
  }
  set pin $cell_inputs
}
if {$gate eq ""} {
  finish FAIL "no gate within 32 cells before [get_full_name $clear_pin]"
}
set gate_name [get_full_name $gate]
note "gate $gate_name ([get_property $gate ref_name]) drives $flop_name/RESET_B"

# Sort the gate's inputs by the ports in their fanin
set reset_pins {}
set select_pins {}
foreach input [get_pins -of_objects $gate -filter "direction == input"] {
  set sources [lsort -unique [lmap start [get_fanin -to $input -flat -startpoints_only] {get_full_name $start}]]
  if {$sources eq "rst_n"} {
    lappend reset_pins $input
  } elseif {$sources eq "spi_cs_n"} {
    lappend select_pins $input
  } elseif {[llength $sources]} {
    finish FAIL "[get_full_name $input] is driven from [join $sources {, }], not from rst_n or spi_cs_n alone"
  }
}
if {[llength $reset_pins] != 1 || [llength $select_pins] != 1} {
  finish FAIL "$gate_name has [llength $reset_pins] inputs driven from rst_n alone and [llength $select_pins]\
    from spi_cs_n alone, not one each"
}
set reset_pin [lindex $reset_pins 0]
set select_pin [lindex $select_pins 0]
set reset_name [get_full_name $reset_pin]
set select_name [get_full_name $select_pin]
note "rst_n reaches $reset_name, spi_cs_n reaches $select_name"

# Time both ports from zero at the pin, driven as in the functional constraints. Derate the two paths apart,
# because they cross different parts of the die.
create_clock -name virtual -period 100
set_input_delay 0 -clock virtual [get_ports {rst_n spi_cs_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n spi_cs_n}]
set_timing_derate -early [expr {1.0 - $ocv}]
set_timing_derate -late [expr {1.0 + $ocv}]
note "driving cell sg13g2_buf_4, input delay 0, OCV derate $ocv"

# Check the parasitics of every net on a path. The annotation report does not tell the corners apart, so a net
# must also carry wire capacitance at each corner. A port's net joins the bond pad to the pad cell by abutment and
# has no wire.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^ (\S+)$} $line match name]} {
      dict set names $name 1
    }
  }
  return $names
}

proc on_pad_only {port} {
  set loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction != output"]
  set pads 0
  foreach load $loads {
    if {[$load liberty_port] eq "NULL"} {
      continue
    }
    set cell [get_cells -of_objects $load]
    if {![string match sg13g2_IOPad* [get_property $cell ref_name]]} {
      return 0
    }
    incr pads
  }
  return [expr {$pads > 0}]
}

# Take the arrival at the gate pin of one edge of a port
proc arrival {edge port pin side corner} {
  set ends [find_timing_paths -${edge}_from [get_ports $port] -through $pin -path_delay $side -unconstrained \
    -corner $corner -group_path_count 10 -endpoint_path_count 1]
  set found ""
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      if {[get_full_name [get_property $point pin]] ne [get_full_name $pin]} {
        continue
      }
      set time [get_property $point arrival]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
        set points [get_property $path_end points]
        set gate_edge [$point edge]
      }
    }
  }
  if {$found eq ""} {
    return {}
  }
  set path {}
  set drivers {}
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    if {$name eq [get_full_name $pin]} {
      break
    }
    set object [get_property $point pin]
    if {[llength [get_ports -quiet $name]]} {
      lappend path $name
      lappend drivers $name
    } elseif {[get_property $object direction] eq "output"} {
      set cell [get_cells -of_objects $object]
      lappend path "[get_full_name $cell] ([get_property $cell ref_name])"
      lappend drivers $name
    }
  }
  return [list $found $gate_edge $path $drivers]
}

set figures {}
set problems {}
set unannotated [expr {$parasitics eq "none" ? {} : [unannotated_drivers]}]
foreach corner $corners {
  set late [arrival rise rst_n $reset_pin max $corner]
  set early [arrival fall spi_cs_n $select_pin min $corner]
  if {![llength $late] || ![llength $early]} {
    finish FAIL "no timing path at $corner from rst_n to $reset_name or from spi_cs_n to $select_name"
  }
  lassign $late late_time late_edge late_path late_drivers
  lassign $early early_time early_edge early_path early_drivers
  if {$corner eq [lindex $corners 0]} {
    note "rst_n path: [join $late_path {, }]"
    note "spi_cs_n path: [join $early_path {, }]"
  }

  # Judge the parasitics of the nets on both paths
  if {$parasitics ne "none"} {
    set scene [sta::find_scene $corner]
    foreach driver [concat $late_drivers $early_drivers] {
      if {[llength [get_ports -quiet $driver]]} {
        if {[on_pad_only $driver]} {
          continue
        }
        set net [get_nets $driver]
      } else {
        set net [get_nets -of_objects [get_pins $driver]]
      }
      if {[dict exists $unannotated $driver] || [sta::Net_wire_capacitance $net $scene max] <= 0} {
        lappend problems "the net driven by $driver has no parasitics at $corner"
      }
    }
  }

  set margin [expr {$early_time - $late_time}]
  dict set figures $corner $margin
  note [format "%s: rst_n rise at %s (%s) %.3f ns late, spi_cs_n fall at %s (%s) %.3f ns early, margin %.3f ns" \
    $corner $reset_name [expr {$late_edge eq "^" ? "rise" : "fall"}] $late_time \
    $select_name [expr {$early_edge eq "^" ? "rise" : "fall"}] $early_time $margin]
  if {$margin <= 0} {
    lappend problems [format "at %s the rise of rst_n reaches %s %.3f ns after the fall of chip select" $corner \
      $gate_name [expr {-$margin}]]
  }
}

set summary [format "margin %.3f ns at slow, %.3f typ, %.3f fast" {*}[lmap corner $corners {dict get $figures $corner}]]
if {$parasitics eq "none"} {
  finish FAIL "no parasitics read ($summary without parasitics)"
}
foreach problem $problems {
  note $problem
}
if {[llength $problems]} {
  finish FAIL $summary
}
finish PASS $summary
