# Scan chain file of a final database

proc fail {reason} {
  puts "scan_chains: FAIL, $reason"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Level and its chain ports
set level [setting CHAINS_LEVEL]
switch -- $level {
  sort_network {
    set chain_count 4
    set scan_in_format "scan_in\[%d\]"
    set scan_out_format "scan_out\[%d\]"
  }
  placid_rip - placid_rip_eco {
    set chain_count 8
    set scan_in_format "vec_data\[%d\]"
    set scan_out_format "pix_data\[%d\]"
  }
  default {
    fail "CHAINS_LEVEL must be sort_network, placid_rip or placid_rip_eco, not '$level'"
  }
}
set out_file [setting CHAINS_OUT]
if {$out_file eq ""} {
  fail "CHAINS_OUT names no file to write"
}
set report_file [setting CHAINS_REPORT]
if {$report_file ne "" && ![file isfile $report_file]} {
  fail "no stitch report at $report_file"
}

# Shift conditions
set shift_ports {test_mode 1 rst_n 1 scan_en 1}
set clock_port clk_core
set scan_flop sg13g2_sdfrbp_*
set lockup_latch sg13g2_dllrq_*
set clock_gate sg13g2_slgcp_*

# Read the cell functions
set liberty_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach lib {sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_io_typ_1p2V_3p3V_25C.lib} {
  if {![file isfile $liberty_dir/$lib]} {
    fail "no Liberty file at $liberty_dir/$lib"
  }
  read_liberty $liberty_dir/$lib
}

# Read a database as one design of the session
proc read_design {tag file} {
  if {$file eq "" || ![file isfile $file]} {
    fail "no database at '$file'"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
    fail "cannot read $file ($message)"
  }
  set block [[$db getChip] getBlock]
  set ::blocks($tag) $block
  puts "scan_chains: read [$block getName] from $file"
  return $block
}

set top [read_design top [setting CHAINS_DB]]
set partition_inst ""
if {$level ne "sort_network"} {
  set partition [read_design partition [setting CHAINS_PARTITION_DB]]
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq [$partition getName]} {
      lappend partition_inst $inst
    }
  }
  if {[llength $partition_inst] != 1} {
    fail "[llength $partition_inst] instances of [$partition getName] in [$top getName], expected 1"
  }
}

# Instance name as the Verilog netlist spells it, without its escapes
proc netlist_name {name} {
  return [string map {\\ {}} $name]
}

# Liberty function of an output pin as a Tcl expression, with its input pins. Returns kind "logic" for a
# function of the cell's inputs, "state" for a latch or flop output, "none" where Liberty gives none.
proc cell_function {master pin} {
  set key $master/$pin
  if {[info exists ::functions($key)]} {
    return $::functions($key)
  }
  set result {none {} {}}
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "" && $cell ne "NULL"} {
    set port [$cell find_liberty_port $pin]
    if {$port ne "" && $port ne "NULL"} {
      set function [string trim [$port function]]
      set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
      if {$function eq ""} {
        set result {none {} {}}
      } elseif {[lsearch -regexp $names {^(IQ|IQN|int_.*)$}] >= 0} {
        set result [list state {} $function]
      } else {
        set template [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]
        set template [string map {* && + || | || & &&} $template]
        set result [list logic $names $template]
      }
    }
  }
  set ::functions($key) $result
  return $result
}

# Value of a function over inputs that may be X: 0 or 1 where every X assignment agrees, else X
proc evaluate {template names values} {
  set unknown {}
  foreach name $names value $values {
    if {$value eq "X"} {
      lappend unknown $name
    } else {
      set v($name) $value
    }
  }
  set seen {}
  for {set code 0} {$code < (1 << [llength $unknown])} {incr code} {
    set bit 0
    foreach name $unknown {
      set v($name) [expr {($code >> $bit) & 1}]
      incr bit
    }
    dict set seen [expr [set template] ? 1 : 0] 1
  }
  return [expr {[dict size $seen] == 1 ? [lindex [dict keys $seen] 0] : "X"}]
}

proc is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

# Drivers of a net: input ports and output pins (a pad's inout pin drives only if Liberty gives it a function)
proc drivers {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_supply $iterm]} {
      continue
    }
    set mterm [$iterm getMTerm]
    set io [$mterm getIoType]
    if {$io eq "OUTPUT" || ($io eq "INOUT" && [lindex [cell_function [[$mterm getMaster] getName] [$mterm getName]] 0] ne "none")} {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[netlist_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The one driver of the net on a pin
proc driver_of {tag net what} {
  if {$net eq "NULL"} {
    fail "$what is not connected ([[set ::blocks($tag)] getName])"
  }
  set found [drivers $net]
  if {[llength $found] != 1} {
    fail "net [netlist_name [$net getName]] at $what has [llength $found] drivers ([[set ::blocks($tag)] getName])"
  }
  return [lindex $found 0]
}

# Logic value of a net under the shift conditions: 0, 1 or X
proc net_value {tag net} {
  if {$net eq "NULL"} {
    return X
  }
  set key $tag,[$net getId]
  if {[info exists ::values($key)]} {
    return $::values($key)
  }
  set ::values($key) X
  set found [drivers $net]
  set value X
  if {[llength $found] == 1} {
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {[dict exists $::shift_ports [$object getName]]} {
        set value [dict get $::shift_ports [$object getName]]
      }
    } else {
      set inst [$object getInst]
      lassign [cell_function [[$inst getMaster] getName] [[$object getMTerm] getName]] kind names template
      if {$kind eq "logic"} {
        set values {}
        foreach name $names {
          lappend values [net_value $tag [[$inst findITerm $name] getNet]]
        }
        set value [evaluate $template $names $values]
      }
    }
  }
  set ::values($key) $value
  return $value
}

proc pin_value {tag inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[netlist_name [$inst getName]] has no pin $pin"
  }
  return [net_value $tag [$iterm getNet]]
}

# Input that a logic cell's output follows under the shift conditions, and whether it inverts it
proc follow_input {tag iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [cell_function $master [[$iterm getMTerm] getName]] kind names template
  set unknown {}
  foreach name $names {
    set value [pin_value $tag $inst $name]
    if {$value eq "X"} {
      lappend unknown $name
    } else {
      set v($name) $value
    }
  }
  if {[llength $unknown] == 0} {
    fail "[pin_name $iterm] ($master) is held at [expr [set template] ? 1 : 0] under the shift conditions"
  }

  # Tabulate the output over the inputs that the shift conditions leave open
  set table {}
  for {set code 0} {$code < (1 << [llength $unknown])} {incr code} {
    set bit 0
    foreach name $unknown {
      set v($name) [expr {($code >> $bit) & 1}]
      incr bit
    }
    lappend table [expr [set template] ? 1 : 0]
  }
  set depends {}
  set bit 0
  foreach name $unknown {
    for {set code 0} {$code < [llength $table]} {incr code} {
      if {[lindex $table $code] != [lindex $table [expr {$code ^ (1 << $bit)}]]} {
        lappend depends $name
        break
      }
    }
    incr bit
  }
  if {[llength $depends] != 1} {
    fail "cannot decide which input of [netlist_name [$inst getName]] ($master) the path takes:\
      inputs [join $unknown {, }] are not set by the shift conditions"
  }
  set input [lindex $depends 0]
  set bit [lsearch $unknown $input]
  set inversion [expr {[lindex $table [expr {1 << $bit}]] == 0}]
  return [list [$inst findITerm $input] $inversion]
}

# Inversions from the clock port to a clock pin, in shift
proc clock_parity {tag iterm} {
  set net [$iterm getNet]
  set parity 0
  set path {}
  set what [pin_name $iterm]
  while 1 {
    if {$net eq "NULL"} {
      fail "the clock of $what is not connected"
    }
    set key $tag,[$net getId]
    if {[info exists ::clock_parities($key)]} {
      set parity [expr {$parity ^ $::clock_parities($key)}]
      break
    }
    lappend path $key $parity
    lassign [driver_of $tag $net "the clock of $what"] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne $::clock_port} {
        fail "the clock of $what comes from port [$object getName] in shift, not $::clock_port"
      }
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::clock_gate $master]} {
      if {[pin_value $tag $inst SCE] ne "1"} {
        fail "clock gate [netlist_name [$inst getName]] on the clock of $what has its test enable at\
          [pin_value $tag $inst SCE] in shift"
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[lindex [cell_function $master [[$object getMTerm] getName]] 0] ne "logic"} {
      fail "the clock of $what passes [pin_name $object] ($master), which is neither logic nor a clock gate"
    }
    lassign [follow_input $tag $object] input inversion
    set parity [expr {$parity ^ $inversion}]
    set net [$input getNet]
  }
  foreach {key at} $path {
    set ::clock_parities($key) [expr {$parity ^ $at}]
  }
  return $parity
}

# Clock parity of the partition's clock pin at the top
set partition_clock 0
if {$partition_inst ne ""} {
  set partition_clock [clock_parity top [$partition_inst findITerm $clock_port]]
  foreach {port value} $shift_ports {
    set pin_value [pin_value top $partition_inst $port]
    if {$pin_value ne $value} {
      fail "[netlist_name [$partition_inst getName]]/$port is $pin_value in shift, the partition's chains need $value"
    }
  }
}

# Trace one chain from a scan-out port back to its scan-in port. Each cell is listed from scan out to scan in
# as {name kind edge out_parity segment}, where out_parity counts the inversions from its Q to the scan-out port
# and segment names the partition chain that holds the cell, or is empty.
proc trace_chain {tag out_port} {
  set block $::blocks($tag)
  set bterm [$block findBTerm $out_port]
  if {$bterm eq "NULL"} {
    fail "[$block getName] has no port $out_port"
  }
  set net [$bterm getNet]
  set parity 0
  set cells {}
  set pads {}
  set segments 0
  set visited {}
  set what "port $out_port"
  while 1 {
    if {$net ne "NULL" && [dict exists $visited [$net getId]]} {
      fail "the chain to $out_port runs in a loop through net [netlist_name [$net getName]]"
    }
    if {$net ne "NULL"} {
      dict set visited [$net getId] 1
    }
    lassign [driver_of $tag $net $what] kind object
    if {$kind eq "port"} {
      set in_port [$object getName]
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    set name [netlist_name [$inst getName]]
    set what "[pin_name $object] ($master)"

    # Partition chain, traced in the partition's own database
    if {$tag eq "top" && $inst eq $::partition_inst} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin match index]} {
        fail "the chain from $out_port reaches $what, which is not a scan output of the partition"
      }
      set inner [trace_chain partition $pin]
      if {[dict get $inner in_port] ne "scan_in\[$index\]"} {
        fail "partition chain $index ends on [dict get $inner in_port], not scan_in\[$index\]"
      }
      set segment "[$::blocks(partition) getName] $index $name"
      foreach cell [dict get $inner cells] {
        lassign $cell inner_name kind edge cell_parity
        if {$edge eq "rise" || $edge eq "fall"} {
          set edge [lindex {rise fall} [expr {($edge eq "fall") ^ $::partition_clock}]]
        } elseif {$::partition_clock} {
          fail "lockup latch $name/$inner_name sees the inverted clock at the top"
        }
        lappend cells [list $name/$inner_name $kind $edge [expr {$cell_parity ^ $parity}] $segment]
      }
      incr segments
      set parity [expr {$parity ^ [dict get $inner parity]}]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      set what "$name/scan_in\[$index\]"
      continue
    }

    # Scan flop, shifting from SCD
    if {[string match $::scan_flop $master]} {
      if {$pin eq "Q_N"} {
        set parity [expr {$parity ^ 1}]
      } elseif {$pin ne "Q"} {
        fail "the chain leaves $name on pin $pin"
      }
      foreach {check want} {SCE 1 RESET_B 1} {
        set value [pin_value $tag $inst $check]
        if {$value ne $want} {
          fail "scan flop $name on the chain to $out_port has $check at $value in shift"
        }
      }
      set edge [lindex {rise fall} [clock_parity $tag [$inst findITerm CLK]]]
      lappend cells [list $name flop $edge $parity ""]
      set net [[$inst findITerm SCD] getNet]
      set what "$name/SCD"
      continue
    }

    # Lockup latch, open while its GATE_N pin is low
    if {[string match $::lockup_latch $master]} {
      if {$pin ne "Q"} {
        fail "the chain leaves $name on pin $pin"
      }
      set value [pin_value $tag $inst RESET_B]
      if {$value ne "1"} {
        fail "lockup latch $name on the chain to $out_port has RESET_B at $value in shift"
      }
      if {[clock_parity $tag [$inst findITerm GATE_N]]} {
        fail "lockup latch $name is open while $::clock_port is high, which the chain file has no edge for"
      }
      lappend cells [list $name lockup low $parity ""]
      set net [[$inst findITerm D] getNet]
      set what "$name/D"
      continue
    }

    # Logic that passes one input, pads included
    if {[lindex [cell_function $master $pin] 0] ne "logic"} {
      fail "the chain to $out_port passes $what, which is neither a scan cell nor logic"
    }
    if {[[$inst getMaster] isPad]} {
      lappend pads [list $name [llength $cells]]
    }
    lassign [follow_input $tag $object] input inversion
    set parity [expr {$parity ^ $inversion}]
    set net [$input getNet]
    set what [pin_name $input]
  }
  if {[llength $cells] == 0} {
    fail "the chain to $out_port of [$block getName] holds no scan cell"
  }

  # Pads next to the ports only
  set out_pad -
  set in_pad -
  foreach pad $pads {
    lassign $pad name at
    if {$at == 0 && $out_pad eq "-"} {
      set out_pad $name
    } elseif {$at == [llength $cells] && $in_pad eq "-"} {
      set in_pad $name
    } else {
      fail "the chain to $out_port passes pad $name between scan cells"
    }
  }
  return [dict create cells $cells segments $segments parity $parity in_port $in_port in_pad $in_pad out_pad $out_pad]
}

# Trace every chain
set chains {}
set on_chain {}
for {set index 0} {$index < $chain_count} {incr index} {
  set out_port [format $scan_out_format $index]
  set chain [trace_chain top $out_port]
  set expected [format $scan_in_format $index]
  if {[dict get $chain in_port] ne $expected} {
    fail "chain $index from $out_port starts at port [dict get $chain in_port], not $expected"
  }
  set cells [lreverse [dict get $chain cells]]

  # Shift slots
  set slot 0
  set previous ""
  set slotted {}
  set total [llength $cells]
  foreach cell $cells {
    lassign $cell name kind edge parity segment

    # A latch open while the clock is low passes the bit that a falling-edge flop or another such latch before
    # it holds in the same clock, which the file's slot rule does not describe
    if {$edge eq "low" && $previous in {fall low}} {
      fail "lockup latch $name on chain $index follows a cell clocked at $previous, which the chain file cannot describe"
    }
    if {$previous ne "rise" || $edge eq "rise"} {
      incr slot
    }
    if {[dict exists $on_chain $name]} {
      fail "$name is on chain [dict get $on_chain $name] and chain $index"
    }
    dict set on_chain $name $index
    lappend slotted [list $slot $edge [expr {[dict get $chain parity] ^ $parity}] $kind $name $segment]
    set previous $edge
  }
  dict set chain slotted $slotted
  dict set chain length $slot
  dict set chains $index $chain
  set flops [llength [lsearch -all -index 3 $slotted flop]]
  puts "scan_chains: chain $index, $total cells, $slot shift clocks ($flops flops,\
    [expr {$total - $flops}] lockups, [llength [lsearch -all -index 1 $slotted fall]] falling,\
    [dict get $chain segments] partition segments)"
}

# Every scan flop with its scan enable on must be on a chain, and every other one has it tied low
proc scan_flops {tag prefix} {
  set enabled {}
  set tied {}
  foreach inst [$::blocks($tag) getInsts] {
    if {![string match $::scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    set name $prefix[netlist_name [$inst getName]]
    switch -- [pin_value $tag $inst SCE] {
      1 {lappend enabled $name}
      0 {lappend tied $name}
      default {fail "scan flop $name has its scan enable neither on nor tied low in shift"}
    }
  }
  return [list $enabled $tied]
}
lassign [scan_flops top ""] enabled off_chains
if {$partition_inst ne ""} {
  lassign [scan_flops partition [netlist_name [$partition_inst getName]]/] inner_enabled inner_off
  lappend enabled {*}$inner_enabled
  lappend off_chains {*}$inner_off
}
set missing {}
foreach name $enabled {
  if {![dict exists $on_chain $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] scan flops with their scan enable on are on no chain: [join [lrange $missing 0 4] {, }]"
}
puts "scan_chains: [llength $enabled] scan flops on the chains, [llength $off_chains] with scan enable tied low off them"

# Figures of a chain outside the partition, as the stitch report counts them
proc chain_figures {chain} {
  set figures [dict create flops 0 partition 0 falling 0 lockups 0 first "" last ""]
  foreach cell [dict get $chain slotted] {
    lassign $cell slot edge parity kind name segment
    if {$segment ne ""} {
      dict incr figures partition
    } elseif {$kind eq "lockup"} {
      dict incr figures lockups
    } else {
      dict incr figures flops
      if {$edge eq "fall"} {
        dict incr figures falling
      }
      if {[dict get $figures first] eq ""} {
        dict set figures first $name
      }
      dict set figures last $name
    }
  }
  dict set figures length [expr {[dict get $figures flops] + [dict get $figures partition]}]
  dict set figures shift [dict get $chain length]
  return $figures
}

# Cross-check with the stitch report
if {$report_file eq ""} {
  puts "scan_chains: no stitch report given (CHAINS_REPORT is empty), chains not compared with one"
} else {
  set file [open $report_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set reported {}
  set stitched {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^stitched chain (\d+) (\S+) between (\S+) and (\S+)$} $line match index flop launch capture]} {
      lappend stitched [list $index [netlist_name $flop] [netlist_name $launch] [netlist_name $capture]]
      continue
    }
    if {![regexp {^chain (\d+) length (\d+) shift (\d+) flops (\d+) partition (\d+) falling (\d+) lockups (\d+)(?: first (\S+) last (\S+))?$} \
        $line match index length shift flops inside falling lockups first last]} {
      fail "cannot read the line '$line' of $report_file"
    }
    if {[dict exists $reported $index]} {
      fail "$report_file lists chain $index twice"
    }
    dict set reported $index [dict create length $length shift $shift flops $flops partition $inside \
      falling $falling lockups $lockups first [netlist_name $first] last [netlist_name $last]]
  }
  if {[lsort -integer [dict keys $reported]] ne [lsort -integer [dict keys $chains]]} {
    fail "$report_file lists chains [lsort -integer [dict keys $reported]], the database has 0 to [expr {$chain_count - 1}]"
  }
  set mismatches 0
  dict for {index chain} $chains {
    set figures [chain_figures $chain]
    dict for {key value} [dict get $reported $index] {
      if {$value ne "" && $value ne [dict get $figures $key]} {
        puts "scan_chains: chain $index has $key [dict get $figures $key], $report_file says $value"
        incr mismatches
      }
    }
  }

  # Flops that a late change stitched in, each between its two neighbours
  foreach record $stitched {
    lassign $record index flop launch capture
    if {![dict exists $chains $index]} {
      puts "scan_chains: $report_file stitches $flop into chain $index, which the database does not have"
      incr mismatches
      continue
    }
    set names [lmap cell [dict get $chains $index slotted] {lindex $cell 4}]
    set at [lsearch -exact $names $flop]
    if {$at < 0} {
      puts "scan_chains: $flop is not on chain $index, $report_file says it was stitched there"
      incr mismatches
    } elseif {[lindex $names [expr {$at - 1}]] ne $launch || [lindex $names [expr {$at + 1}]] ne $capture} {
      puts "scan_chains: $flop shifts from [lindex $names [expr {$at - 1}]] into [lindex $names [expr {$at + 1}]],\
        $report_file says from $launch into $capture"
      incr mismatches
    }
  }
  if {$mismatches > 0} {
    fail "$mismatches figures differ from the stitch report $report_file"
  }
  puts "scan_chains: every chain's flops, partition flops, falling flops, lockups, ends and shift clocks agree with\
    $report_file, and [llength $stitched] stitched flops sit where it says"
}

# Write the file
set header [setting CHAINS_HEADER]
if {$header eq ""} {
  set header "Generated by scripts/scan_chains.tcl from [setting CHAINS_DB]"
}
set temporary $out_file.part
set file [open $temporary w]
puts $file "# Scan chains of $level"
puts $file "# $header"
puts $file "# Off the chains, scan enable tied low: [llength $off_chains] flops"
foreach name [lsort -dictionary $off_chains] {
  puts $file "#   $name"
}
puts $file "design [$top getName]"
puts $file "procedure [join [lmap {port value} $shift_ports {string cat $port = $value}]] clock=$clock_port"
puts $file "chains $chain_count"
dict for {index chain} $chains {
  set slotted [dict get $chain slotted]
  set total [llength $slotted]
  puts $file [format "chain %d length %d cells %d scan_in %s %s scan_out %s %s inverted %d" $index \
    [dict get $chain length] $total [dict get $chain in_port] [dict get $chain in_pad] \
    [format $scan_out_format $index] [dict get $chain out_pad] [dict get $chain parity]]
  set previous ""
  foreach cell $slotted {
    set segment [lindex $cell 5]
    if {$segment ne $previous && $previous ne ""} {
      puts $file "segment end $previous"
    }
    if {$segment ne $previous && $segment ne ""} {
      puts $file "segment begin $segment"
    }
    puts $file "cell [join [lrange $cell 0 4] { }]"
    set previous $segment
  }
  if {$previous ne ""} {
    puts $file "segment end $previous"
  }
  puts $file "end $index"
}
close $file
file rename -force $temporary $out_file
puts "scan_chains: PASS, wrote $out_file"
