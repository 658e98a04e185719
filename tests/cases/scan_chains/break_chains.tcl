# Broken copies of a placed level

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set library [ord::get_db]

# Head of each chain, as the stitch report names it
set heads {}
set report [open $::env(GOOD_REPORT)]
foreach line [split [string trim [read $report]] "\n"] {
  if {[regexp {^chain (\d+) .* first (\S+) last} $line match index name]} {
    dict set heads $index [$block findInst $name]
  }
}
close $report

# Scan flop that shifts from a flop's Q
proc next_flop {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  error "no scan flop shifts from [$inst getName]"
}

proc tie {master port name} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tie]
  set net [odb::dbNet_create $block $name]
  [$cell findITerm $port] connect $net
  return $net
}

proc reconnect {inst pin net} {
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
}

set first [dict get $heads 1]
set second [next_flop $first]
set third [next_flop $second]
switch -- $::env(BREAK) {
  scd_open {
    [$second findITerm SCD] disconnect
    puts "broken: disconnected SCD of [$second getName]"
  }
  scd_other_chain {
    reconnect $second SCD [[[dict get $heads 2] findITerm Q] getNet]
    puts "broken: [$second getName] shifts from chain 2's head [[dict get $heads 2] getName]"
  }
  bypass {
    reconnect $third SCD [[$first findITerm Q] getNet]
    puts "broken: [$third getName] shifts from [$first getName], so [$second getName] is off the chain"
  }
  sce_low {
    set head [dict get $heads 3]
    reconnect $head SCE [tie sg13g2_tielo L_LO broken_scan_enable_low]
    puts "broken: tied the scan enable of [$head getName] low"
  }
  clock_inverted {
    set head [dict get $heads 0]
    set inverter [odb::dbInst_create $block [$library findMaster sg13g2_inv_1] broken_clock_inverter]
    [$inverter findITerm A] connect [[$head findITerm CLK] getNet]
    set inverted [odb::dbNet_create $block broken_clock_inverted]
    [$inverter findITerm Y] connect $inverted
    reconnect $head CLK $inverted
    puts "broken: [$head getName] clocked through an inverter"
  }
  scan_inverter {
    set head [dict get $heads 2]
    set follower [next_flop $head]
    set inverter [odb::dbInst_create $block [$library findMaster sg13g2_inv_1] scan_path_inverter]
    [$inverter findITerm A] connect [[$head findITerm Q] getNet]
    set inverted [odb::dbNet_create $block scan_path_inverted]
    [$inverter findITerm Y] connect $inverted
    reconnect $follower SCD $inverted
    puts "changed: [$follower getName] shifts from an inverted [$head getName]"
  }
  lockup_open_high {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
        set latch $inst
        break
      }
    }
    set inverter [odb::dbInst_create $block [$library findMaster sg13g2_inv_1] broken_gate_inverter]
    [$inverter findITerm A] connect [[$latch findITerm GATE_N] getNet]
    set inverted [odb::dbNet_create $block broken_gate_inverted]
    [$inverter findITerm Y] connect $inverted
    reconnect $latch GATE_N $inverted
    puts "broken: lockup latch [$latch getName] gated through an inverter"
  }
  select_open {
    set mux [$block findInst scan_out_mux_5]
    reconnect $mux S [[$first findITerm Q] getNet]
    puts "broken: the select of [$mux getName] follows [$first getName]"
  }
  default {
    error "no break named $::env(BREAK)"
  }
}

write_db $::env(BROKEN_DATABASE)
