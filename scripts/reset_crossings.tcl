# Asynchronously asserted registers sampled as data

set root [file normalize [file join [file dirname [info script]] ..]]

proc note {message} {
  puts "reset_crossings: $message"
}

proc finish {verdict message} {
  puts "reset_crossings: $verdict, $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc count {number noun {plural ""}} {
  if {$number == 1} {
    return "$number $noun"
  }
  if {$plural eq ""} {
    set plural ${noun}s
  }
  return "$number $plural"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Synchronizer first stages by level, which are meant to sample a changing input. Each must name at least one
# register.
set first_stages {
  placid_rip {*stage1*}
  sort_network {}
}

# Asynchronous inputs of a level whose constraints list none. The partition's rst_n is the chip's raster reset,
# which asserts without a clock from the rst_n pad.
set level_asynchronous_inputs {
  sort_network {rst_n}
}

# Crossings that are safe by protocol: level, launching registers, capturing registers and reason. Each pattern
# must name a register and each entry must cover a crossing.
set exceptions {
  {placid_rip
    {u_spi_regs/u_port/edge_count* u_spi_regs/u_port/shift_data*}
    {u_spi_regs/u_port/request_write* u_spi_regs/u_port/request_address* u_spi_regs/u_port/write_data*
      u_spi_regs/u_port/read_toggle* u_spi_regs/u_port/write_toggle*}
    "the SPI frame registers are cleared while spi_cs_n is high and leave reset at its falling edge, at least 50 ns\
      before the first spi_sclk edge, and their destinations are clocked by spi_sclk alone, which stands still\
      while spi_cs_n changes"}
}

# Scan data pins and their selects, left out where the select is held at 0
set scan_pins {SCD SCE}

# Lockup latches that the scan stitching adds between clock domains. They take scan data only, and in the
# functional mode their output reaches scan data pins alone, so they are left out like those pins.
set lockup_latches {scan_lockup_*}

foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    finish FAIL "$name is not set"
  }
}
set build [setting RESET_CROSSINGS_BUILD $root/build]
set level [setting RESET_CROSSINGS_LEVEL placid_rip]
set netlist [file normalize [setting RESET_CROSSINGS_NETLIST $build/$level/synth.v]]
set constraints [file normalize [setting RESET_CROSSINGS_SDC $root/constraints/${level}_func.sdc]]
note "level $level, netlist $netlist"
note "constraints $constraints"
if {![dict exists $first_stages $level]} {
  finish FAIL "no synchronizer patterns for the level $level"
}

# Find the kit's typical views, and the partition's for the top unless RESET_CROSSINGS_LIBERTY names others
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells sg13g2_stdcell_typ_1p20V_25C
set libraries [list $kit/$cells.lib $kit/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $sram/${macro}_typ_1p20V_25C.lib
}
if {[info exists ::env(RESET_CROSSINGS_LIBERTY)]} {
  lappend libraries {*}$::env(RESET_CROSSINGS_LIBERTY)
} elseif {$level eq "placid_rip"} {
  set partition $build/sort_network/views/sort_network_typ.lib
  if {![file exists $partition]} {
    set partition $build/sort_network/abstract/sort_network_typ.lib
  }
  lappend libraries $partition
}

# Read the views, the netlist and the functional constraints
foreach file [concat $libraries [list $netlist $constraints]] {
  if {![file isfile $file]} {
    finish FAIL "no file $file"
  }
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    finish FAIL "cannot read $library ($message)"
  }
}
note "read [count [llength $libraries] {Liberty file}]"
if {[catch {read_verilog $netlist; link_design $level} message]} {
  finish FAIL "cannot read or link $netlist as $level ($message)"
}
if {[catch {read_sdc $constraints} message]} {
  finish FAIL "cannot read $constraints ($message)"
}
set instances [get_cells -hierarchical -filter "is_hierarchical == 0" *]
if {![llength $instances]} {
  finish FAIL "no instances in $netlist"
}
set black_boxes 0
foreach instance $instances {
  if {![llength [get_lib_cells -quiet -of_objects $instance]]} {
    incr black_boxes
  }
}

# Take the asynchronous inputs from the constraints
if {[info exists ::asynchronous_inputs]} {
  set asynchronous_ports [lmap port $::asynchronous_inputs {get_full_name $port}]
} elseif {[dict exists $level_asynchronous_inputs $level]} {
  set asynchronous_ports [dict get $level_asynchronous_inputs $level]
} else {
  finish FAIL "$constraints sets no asynchronous_inputs and the level $level has none listed"
}
foreach port $asynchronous_ports {
  if {[llength [get_ports -quiet $port]] != 1} {
    finish FAIL "no input port $port"
  }
}

# Leave out the inputs that case analysis holds
set held {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[sta::pin_case_logic_value [sta::find_pin $name]] ne "X"} {
    lappend held $name
  }
}
note "case analysis holds [expr {[llength $held] ? [join $held {, }] : {no input}}]"
set live {}
foreach port $asynchronous_ports {
  if {$port ni $held} {
    lappend live $port
  }
}
set asynchronous_ports $live
if {![llength $asynchronous_ports]} {
  finish FAIL "no asynchronous inputs"
}
note "asynchronous inputs [join $asynchronous_ports {, }]"

# Collect the kit's flip-flops and latches, their pins by role and the latches that no clock opens
set kit_cells {}
foreach cell [get_lib_cells $cells/*] {
  dict set kit_cells [get_name $cell] 1
}
set registers {}
set outputs {}
foreach cell [all_registers -cells] {
  if {[dict exists $kit_cells [get_property $cell ref_name]]} {
    set name [get_full_name $cell]
    dict set registers $name 1
    dict set outputs $name [get_pins -of_objects $cell -filter "direction == output"]
  }
}
set triggers {}
set clears 0
foreach pin [all_registers -async_pins] {
  set register [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $register]} {
    dict set triggers [get_full_name $pin] $register
    incr clears
  }
}
set latches 0
set open_latches 0
foreach pin [all_registers -level_sensitive -clock_pins] {
  set register [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $registers $register]} {
    continue
  }
  incr latches
  if {![llength [get_property $pin clocks]]} {
    incr open_latches
    foreach input [concat [list $pin] [get_pins -of_objects [get_cells $register] -filter "direction == input"]] {
      dict set triggers [get_full_name $input] $register
    }
  }
}
if {![dict size $registers]} {
  finish FAIL "no flip-flop or latch of $cells in $netlist"
}
note "[count [llength $instances] instance] ([count $black_boxes {black box} {black boxes}]),\
  [count [dict size $registers] register] ([count $latches latch latches], $open_latches opened without a clock),\
  [count $clears {asynchronous clear or set pin}]"

# Check the patterns
set patterns [dict get $first_stages $level]
foreach exception $exceptions {
  lassign $exception where launch_patterns capture_patterns reason
  if {$where eq $level} {
    lappend patterns {*}$launch_patterns {*}$capture_patterns
  }
}
foreach pattern $patterns {
  set matched 0
  foreach name [dict keys $registers] {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    finish FAIL "the pattern $pattern names no register"
  }
}

# Follow each asynchronous input through logic, asynchronous pins and open latches to the registers it asserts
set sources {}
foreach port $asynchronous_ports {
  set frontier [get_ports $port]
  set asserted {}
  while {[llength $frontier]} {
    set next {}
    foreach pin [get_fanout -from $frontier -flat] {
      set name [get_full_name $pin]
      if {![dict exists $triggers $name]} {
        continue
      }
      set register [dict get $triggers $name]
      if {![dict exists $asserted $register]} {
        dict set asserted $register 1
        lappend next {*}[dict get $outputs $register]
      }
    }
    set frontier $next
  }
  foreach register [dict keys $asserted] {
    dict lappend sources $register $port
  }
  note "$port asserts [count [dict size $asserted] register]"
}
if {![dict size $sources]} {
  finish FAIL "no register is asserted from an asynchronous input"
}
set groups {}
dict for {register ports} $sources {
  dict incr groups $ports
}
dict for {ports members} $groups {
  note "asserted from [join $ports { and }]: [count $members register]"
}

# Follow each asserted register and each asynchronous input to the registers that sample it as data
set launches {}
dict for {register ports} $sources {
  lappend launches $register $ports [dict get $outputs $register]
}
foreach port $asynchronous_ports {
  lappend launches $port [list $port] [get_ports $port]
}
set pairs 0
set through_stages 0
set shared 0
set unjudged 0
set scan_links 0
set excepted {}
set crossings {}
foreach {launch launch_sources pins} $launches {
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $triggers $name]} {
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      incr unjudged
      continue
    }
    set capture [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $registers $capture]} {
      incr unjudged
      continue
    }
    set pin_name [get_property $pin lib_pin_name]
    if {[dict exists $scan_pins $pin_name]
        && [sta::pin_sim_logic_value [get_pins $capture/[dict get $scan_pins $pin_name]]] eq "0"} {
      incr scan_links
      continue
    }
    set lockup 0
    foreach pattern $lockup_latches {
      if {[string match $pattern $capture]} {
        set lockup 1
      }
    }
    if {$lockup} {
      incr scan_links
      continue
    }
    incr pairs

    # Pass a synchronizer first stage
    set stage 0
    foreach pattern [dict get $first_stages $level] {
      if {[string match $pattern $capture]} {
        set stage 1
      }
    }
    if {$stage} {
      incr through_stages
      continue
    }

    # Pass a register that every source of the launch clears or sets too
    set capture_sources {}
    if {[dict exists $sources $capture]} {
      set capture_sources [dict get $sources $capture]
    }
    set missing 0
    foreach port $launch_sources {
      if {$port ni $capture_sources} {
        incr missing
      }
    }
    if {!$missing} {
      incr shared
      continue
    }

    # Pass a listed exception
    set listed 0
    foreach exception $exceptions {
      lassign $exception where launch_patterns capture_patterns reason
      if {$where ne $level} {
        continue
      }
      set launch_match 0
      set capture_match 0
      foreach pattern $launch_patterns {
        set launch_match [expr {$launch_match || [string match $pattern $launch]}]
      }
      foreach pattern $capture_patterns {
        set capture_match [expr {$capture_match || [string match $pattern $capture]}]
      }
      if {$launch_match && $capture_match} {
        dict incr excepted $exception
        set listed 1
        break
      }
    }
    if {$listed} {
      continue
    }
    dict set crossings [list $launch $capture] [list $launch_sources $capture_sources]
  }
}
note "[count $pairs {register pair}] sampled as data, [count $scan_links {scan link}] held off,\
  [count $unjudged endpoint] not judged (ports, macros, clock gates, unloaded outputs and inputs blocked by a constant)"

# Report every crossing and every exception
dict for {pair ports} $crossings {
  lassign $pair launch capture
  lassign $ports launch_sources capture_sources
  if {![llength $capture_sources]} {
    set capture_sources none
  }
  note "crossing $launch (asserted from [join $launch_sources {, }]) into $capture\
    (asserted from [join $capture_sources {, }])"
}
set unused 0
foreach exception $exceptions {
  lassign $exception where launch_patterns capture_patterns reason
  if {$where ne $level} {
    continue
  }
  if {[dict exists $excepted $exception]} {
    note "excepted [count [dict get $excepted $exception] pair] from [join $launch_patterns { }]: $reason"
  } else {
    note "the exception from [join $launch_patterns { }] covers no crossing"
    incr unused
  }
}

set counts "[count [dict size $sources] {asserted register}], [count $pairs pair]: $through_stages into synchronizer\
  first stages, $shared with shared sources, [tcl::mathop::+ 0 {*}[dict values $excepted]] excepted"
if {[dict size $crossings]} {
  finish FAIL "[count [dict size $crossings] crossing] of an asynchronously asserted register into a register that its\
    sources do not clear ($counts)"
}
if {$unused} {
  finish FAIL "[count $unused exception] covering no crossing ($counts)"
}
finish PASS $counts
