# Scan stitching of the late change's flip-flops

# The session holds the shift constraints at the fast corner, where a short scan link is at risk of hold.
# The functional modes are timed by the final stage.
set ::env(CORNERS) fast
set ::env(SDC_FILE) $::env(ECO_SCAN_SDC)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

set report [open $::env(LEVEL_DIR)/eco_scan.rpt w]
proc note {text} {
  puts "ECO scan: $text"
  puts $::report $text
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Timing pin of a database pin. Database names escape brackets, which the pattern matches with wildcards.
proc sta_pin {iterm} {
  set name "[string map {\\[ ? \\] ?} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "[llength $pins] timing pins match $name"
  }
  return $pins
}

# Launch clock arrival, capture clock arrival and slack of the shortest path into a pin
proc hold_path {iterm} {
  sta::redirect_string_begin
  report_checks -to [sta_pin $iterm] -path_delay min -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set arrivals {}
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s+\S+\s+(-?[0-9.]+) [v^] \S+/CLK \(sg13g2_sdfrbp_1\)} $line -> time]} {
      lappend arrivals $time
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    }
  }
  if {[llength $arrivals] == 0 || $slack eq ""} {
    error "no hold path into [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list {*}[lrange [concat NA $arrivals] end-1 end] $slack]
}

# Capture clock arrival of a flip-flop, from the hold path into its data pin
set arrivals {}
proc clock_arrival {inst} {
  global arrivals
  if {![dict exists $arrivals $inst]} {
    dict set arrivals $inst [lindex [hold_path [$inst findITerm D]] 1]
  }
  return [dict get $arrivals $inst]
}

# Follow buffers up from a net to the cell that drives it
proc driving_iterm {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set touched {}
proc reconnect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

set fanout_limit 8
set margin $::env(ECO_SCAN_HOLD_MARGIN)
set clock_root [find_net $::env(SPARE_CLOCK)]

# Global routes to update as nets change
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
estimate_parasitics -placement
note "shift mode at the fast corner, placement estimate: hold [format %.3f [worst_slack -min]] ns before the change"

# Free spares by type, for the budget
set spares {}
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B} && \
        ($net eq "NULL" || ![string match $::env(SPARE_PREFIX)low_* [$net getName]])} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
foreach master [lsort [dict keys $spares]] {
  note [format "spares free at the start: %-18s %d" $master [llength [dict get $spares $master]]]
}

# The late change's flip-flops: spare scan flip-flops in use, their scan pins still on the spare ties
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]] && [[$inst getMaster] getName] eq $::env(SCAN_FLOP) && \
      [[$inst findITerm Q] getNet] ne "NULL"} {
    foreach pin {SCE SCD} {
      if {![string match $::env(SPARE_PREFIX)low_* [[[$inst findITerm $pin] getNet] getName]]} {
        error "[$inst getName] is in use, but its $pin is not on a spare tie"
      }
    }
    if {[root_net [[$inst findITerm CLK] getNet]] ne $clock_root} {
      error "[$inst getName] is not on the tree of $::env(SPARE_CLOCK)"
    }
    lappend new_flops $inst
  }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
if {[llength $new_flops] != $::env(ECO_SCAN_FLOPS)} {
  error "[llength $new_flops] spare flip-flops are in use, expected $::env(ECO_SCAN_FLOPS)"
}
note "flip-flops to stitch: [llength $new_flops]"

# Chains of the top from its stitch report, each walked back from its last flip-flop to its first
proc previous_element {inst} {
  set pin [expr {[[$inst getMaster] getName] eq $::env(SCAN_LOCKUP) ? "D" : "SCD"}]
  set net [[$inst findITerm $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "the scan path into [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    if {[is_buffer $cell] || [string match sg13g2_inv_* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm A] getNet]
      continue
    }
    if {[$cell getName] eq $::env(SCAN_PARTITION)} {
      if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> index]} {
        error "the scan path into [$inst getName] comes from [$cell getName]/[[$driver getMTerm] getName]"
      }
      set net [[$cell findITerm "scan_in\[$index\]"] getNet]
      continue
    }
    if {[[$cell getMaster] getName] ni [list $::env(SCAN_FLOP) $::env(SCAN_LOCKUP)]} {
      error "the scan path into [$inst getName] comes from [$cell getName] ([[$cell getMaster] getName])"
    }
    return $cell
  }
}
set chains {}
set channel [open $::env(ECO_SCAN_CHAIN_REPORT)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {![regexp {^chain (\d+) length (\d+) shift (\d+) flops (\d+) partition (\d+) falling (\d+) lockups (\d+) first (\S+) last (\S+)$} \
      $line -> index length shift flops partition falling lockups first last]} {
    error "unread line in $::env(ECO_SCAN_CHAIN_REPORT): $line"
  }
  set inst [$block findInst $last]
  set first_inst [$block findInst $first]
  if {$inst eq "NULL" || $first_inst eq "NULL"} {
    error "chain $index: no instance $first or $last"
  }
  set members {}
  set found_lockups 0
  while {1} {
    if {[[$inst getMaster] getName] eq $::env(SCAN_LOCKUP)} {
      incr found_lockups
    } else {
      lappend members $inst
    }
    if {$inst eq $first_inst} {
      break
    }
    if {[llength $members] > $flops} {
      error "chain $index: more than $flops flip-flops from $last back to $first"
    }
    set inst [previous_element $inst]
  }
  if {[llength $members] != $flops || $found_lockups != $lockups} {
    error "chain $index: [llength $members] flip-flops and $found_lockups lockups, the report says $flops and $lockups"
  }
  dict set chains $index [list $length $shift $flops $partition $falling $lockups $first $last $members]
}
note "chains of the top: [dict size $chains], walked back from their last flip-flops to their first"

# Candidate links A to B: B a scan flip-flop named by ECO_SCAN_CAPTURE whose scan data comes from the Q of
# scan flip-flop A, directly or through buffers, both on the core clock tree
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP) || ![string match $::env(ECO_SCAN_CAPTURE) [$inst getName]]} {
    continue
  }
  set source [driving_iterm [[$inst findITerm SCD] getNet]]
  if {$source eq "NULL" || [[$source getMTerm] getName] ne "Q"} {
    continue
  }
  set launch [$source getInst]
  if {[[$launch getMaster] getName] ne $::env(SCAN_FLOP)} {
    continue
  }
  if {[root_net [[$launch findITerm CLK] getNet]] ne $clock_root || [root_net [[$inst findITerm CLK] getNet]] ne $clock_root} {
    continue
  }
  lappend links [list $launch $inst]
}
note "candidate links into [string map {* ""} $::env(ECO_SCAN_CAPTURE)]: [llength $links]"

# Net that a new flip-flop's Q offers a scan load: its own, or while that is at the fanout limit, the output of
# one of its buffers with room, nearest the load
proc q_net_for {inst load} {
  global fanout_limit
  set net [[$inst findITerm Q] getNet]
  if {[llength [input_loads $net]] < $fanout_limit} {
    return $net
  }
  set best ""
  foreach iterm [input_loads $net] {
    set buffer [$iterm getInst]
    if {![is_buffer $buffer]} {
      continue
    }
    set output [[$buffer findITerm X] getNet]
    if {[llength [input_loads $output]] < $fanout_limit} {
      set cost [distance $buffer $load]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $output]
      }
    }
  }
  if {$best eq ""} {
    error "the Q of [$inst getName] and its buffers are at the fanout limit"
  }
  return [lindex $best 1]
}

# Each flip-flop takes the nearest link whose hops both keep the margin of shift hold. Links in which the capture
# clock is no later than the launch clock on both hops come first, since a late capture clock eats hold.
set taken {}
set stitched {}
foreach flop $new_flops {
  set flop_arrival [clock_arrival $flop]
  set ranked {}
  foreach link $links {
    lassign $link launch capture
    if {[lsearch -exact $taken $capture] >= 0} {
      continue
    }
    set detour [expr {[distance $launch $flop] + [distance $flop $capture] - [distance $launch $capture]}]
    if {$detour > [um_to_dbu $::env(ECO_SCAN_REACH)]} {
      continue
    }
    set late [expr {([clock_arrival $capture] > $flop_arrival) + ($flop_arrival > [clock_arrival $launch])}]
    lappend ranked [list $late $detour $launch $capture]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]

  set done 0
  foreach candidate [lrange $ranked 0 [expr {$::env(ECO_SCAN_TRIES) - 1}]] {
    lassign $candidate late detour launch capture
    set data_net [[$capture findITerm SCD] getNet]
    set flop_tie [[$flop findITerm SCD] getNet]
    set q_net [q_net_for $flop $capture]

    # Try the link on the placement estimate, and take it back if a hop misses the margin
    [$capture findITerm SCD] disconnect
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $data_net
    [$capture findITerm SCD] connect $q_net
    estimate_parasitics -placement
    set first [hold_path [$flop findITerm SCD]]
    set second [hold_path [$capture findITerm SCD]]
    if {[lindex $first 2] >= $margin && [lindex $second 2] >= $margin} {
      dict set touched [$data_net getName] $data_net
      dict set touched [$flop_tie getName] $flop_tie
      dict set touched [$q_net getName] $q_net
      lappend taken $capture
      lappend stitched [list $flop $launch $capture $first $second $late $detour]
      set done 1
      break
    }
    [$capture findITerm SCD] disconnect
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $flop_tie
    [$capture findITerm SCD] connect $data_net
    note [format "  %s into %s -> %s refused: hold %.3f and %.3f ns" [$flop getName] [$launch getName] \
      [$capture getName] [lindex $first 2] [lindex $second 2]]
  }
  if {!$done} {
    error "no link for [$flop getName] keeps $margin ns of shift hold on both hops"
  }
}
# Chain report of the changed database: each stitched flip-flop lengthens its chain by one shift clock, since
# the links join rising-edge flip-flops
proc chain_of {inst} {
  global chains
  dict for {index chain} $chains {
    if {[lsearch -exact [lindex $chain 8] $inst] >= 0} {
      return $index
    }
  }
  error "[$inst getName] is on no chain of the report"
}
set added {}
foreach record $stitched {
  lassign $record flop launch capture
  if {[chain_of $launch] != [chain_of $capture]} {
    error "[$launch getName] and [$capture getName] are on different chains"
  }
  dict lappend added [chain_of $capture] $record
}
set chain_report [open $::env(LEVEL_DIR)/scan_chains.rpt w]
set lengths {}
dict for {index chain} $chains {
  lassign $chain length shift flops partition falling lockups first last
  set count [expr {[dict exists $added $index] ? [llength [dict get $added $index]] : 0}]
  lappend lengths [expr {$length + $count}]
  puts $chain_report [format "chain %d length %d shift %d flops %d partition %d falling %d lockups %d first %s last %s" \
    $index [expr {$length + $count}] [expr {$shift + $count}] [expr {$flops + $count}] $partition $falling $lockups $first $last]
}
dict for {index records} $added {
  foreach record $records {
    lassign $record flop launch capture
    puts $chain_report "stitched chain $index [$flop getName] between [$launch getName] and [$capture getName]"
  }
}
close $chain_report
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
note [format "chain lengths %s, spread %.1f%% of the mean, limit %s%%" $lengths [expr {100 * $spread}] $::env(SCAN_BALANCE)]
if {$spread > $::env(SCAN_BALANCE) / 100.0} {
  error "the chains are out of balance"
}
estimate_parasitics -placement

# Scan enable: each flip-flop's SCE joins the nearest net of the scan enable's buffer tree that drives scan pins
# and has room under the fanout limit
set enable_nets {}
set pending [list [scan_enable_net]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && [lsearch -exact $enable_nets $net] < 0} {
      lappend enable_nets $net
    }
  }
}
set enable_reach [um_to_dbu $::env(ECO_SCAN_ENABLE_REACH)]
proc nearest_enable_net {inst reach} {
  global enable_nets fanout_limit
  set best ""
  foreach net $enable_nets {
    set loads [input_loads $net]
    if {[llength $loads] >= $fanout_limit} {
      continue
    }
    foreach iterm $loads {
      set cost [distance [$iterm getInst] $inst]
      if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $net]
      }
    }
  }
  return $best
}
proc join_enable {iterm best} {
  global touched
  set tie [$iterm getNet]
  reconnect $iterm [lindex $best 1]
  dict set touched [$tie getName] $tie
  note [format "scan enable: %s joins %s (%d loads now), %.1f um away" [[$iterm getInst] getName] \
    [[lindex $best 1] getName] [llength [input_loads [lindex $best 1]]] [dbu_to_um [lindex $best 0]]]
}
set waiting {}
foreach flop $new_flops {
  set best [nearest_enable_net $flop $enable_reach]
  if {$best eq ""} {
    lappend waiting $flop
  } else {
    join_enable [$flop findITerm SCE] $best
  }
}

# Flip-flops with no enable net with room in reach share a new branch: a spare XOR2 whose other input stays on its
# low tie, nearest to them, on the nearest enable net with room
set spares_used 0
if {[llength $waiting] > 0} {
  if {[llength $waiting] > $fanout_limit} {
    error "[llength $waiting] flip-flops have no scan enable net with room within $::env(ECO_SCAN_ENABLE_REACH) um"
  }
  set branch ""
  foreach gate [expr {[dict exists $spares sg13g2_xor2_1] ? [dict get $spares sg13g2_xor2_1] : {}}] {
    set cost [tcl::mathop::+ {*}[lmap flop $waiting {distance $gate $flop}]]
    if {$branch eq "" || $cost < [lindex $branch 0]} {
      set branch [list $cost $gate]
    }
  }
  if {$branch eq ""} {
    error "no spare XOR2 left for a scan enable branch of [llength $waiting] flip-flops"
  }
  set gate [lindex $branch 1]
  set best [nearest_enable_net $gate [expr {4 * $enable_reach}]]
  if {$best eq ""} {
    error "no scan enable net with room within [expr {4 * $::env(ECO_SCAN_ENABLE_REACH)}] um of [$gate getName]"
  }
  $gate setDoNotTouch 0
  join_enable [$gate findITerm A] $best
  set branch_net [odb::dbNet_create $block "eco_scan_enable_branch"]
  [$gate findITerm X] connect $branch_net
  dict set touched [$branch_net getName] $branch_net
  foreach flop $waiting {
    set tie [[$flop findITerm SCE] getNet]
    reconnect [$flop findITerm SCE] $branch_net
    dict set touched [$tie getName] $tie
  }
  incr spares_used
  note [format "scan enable: %s drives %s from %s, %.1f um from them on average" [$gate getName] \
    [join [lmap flop $waiting {$flop getName}] ", "] [[lindex $best 1] getName] \
    [dbu_to_um [expr {[lindex $branch 0] / [llength $waiting]}]]]
}
estimate_parasitics -placement

# The links as taken, with their hold on the placement estimate after every change
note "links taken, shift mode at the fast corner on the placement estimate (launch and capture clock, hold, ns):"
set links_file [open $::env(LEVEL_DIR)/eco_scan_links.txt w]
puts $links_file "# flip-flop launch capture: the flip-flop goes between launch and capture on a chain"
foreach record $stitched {
  lassign $record flop launch capture
  set first [hold_path [$flop findITerm SCD]]
  set second [hold_path [$capture findITerm SCD]]
  set order [lmap inst [list $launch $flop $capture] {format %.3f [clock_arrival $inst]}]
  note [format "  %s between %s and %s, clock arrivals %s, %s" [$flop getName] [$launch getName] [$capture getName] \
    [join $order " "] [expr {[lindex $record 5] == 0 ? "no late capture" : "[lindex $record 5] hops with a late capture"}]]
  note [format "    hop 1 %-40s %6.3f %6.3f hold %6.3f" "[$launch getName] -> flop" {*}$first]
  note [format "    hop 2 %-40s %6.3f %6.3f hold %6.3f" "flop -> [$capture getName]" {*}$second]
  puts $links_file "[$flop getName] [$launch getName] [$capture getName]"
}
close $links_file
note "shift mode at the fast corner, placement estimate: hold [format %.3f [worst_slack -min]] ns after the change"

# Take the routes off the changed nets and route them again
set ripped 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
note "nets changed: [dict size $touched], routes taken off: $ripped"
note "spare cells used: $spares_used, new cells: 0"
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_connect
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(LEVEL_DIR)/eco_scan_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
set markers [regexp -all -line {^\s*violation type} [exec cat $::env(LEVEL_DIR)/eco_scan_drc.rpt]]
note "router markers after the change: $markers"
note "antenna violations after the change: [check_antennas -report_file $::env(LEVEL_DIR)/eco_scan_antennas.rpt]"
if {![design_is_routed]} {
  error "$design has unrouted nets after the scan change"
}
write_db $stage_output

# Hold of the links on the extracted wires, which the timer sees once read back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/eco_scan.spef
read_spef $::env(LEVEL_DIR)/eco_scan.spef
note "links on the extracted wires, shift mode at the fast corner (launch and capture clock, hold, ns):"
foreach record $stitched {
  lassign $record flop launch capture
  note [format "  %-30s hop 1 %6.3f %6.3f hold %6.3f, hop 2 %6.3f %6.3f hold %6.3f" [$flop getName] \
    {*}[hold_path [$flop findITerm SCD]] {*}[hold_path [$capture findITerm SCD]]]
}
note "shift mode at the fast corner, extracted: hold [format %.3f [worst_slack -min]] ns"
close $report
