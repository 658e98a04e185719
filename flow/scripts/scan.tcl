# Scan flop replacement

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

# Replace every flop by its scan twin before the grid exists, since scan_replace crashes on IHP once it does
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

# Count flops by master
set report [open $::env(LEVEL_DIR)/scan.rpt w]
set masters {}
set off_chain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  dict incr masters [$master getName]
  if {[off_chain $inst]} {
    incr off_chain
  }
}
set flops 0
dict for {name count} $masters {
  report_line $report "flops_$name" $count
  incr flops $count
}
report_line $report flops $flops
set others [expr {$flops - $off_chain}]
if {[dict exists $masters $::env(SCAN_FLOP)]} {
  set others [expr {$others - [dict get $masters $::env(SCAN_FLOP)]}]
}
report_line $report off_chain_flops $off_chain
report_line $report non_scan_flops $others

# Clock gates take the scan enable on their test input
set scan_enable [scan_enable_net]
set gates 0
set gates_off_enable 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    incr gates
    set test_net [[$inst findITerm SCE] getNet]
    if {$test_net eq "NULL" || [$test_net getName] ne [$scan_enable getName]} {
      puts "clock gate [$inst getName] has its test input off [$scan_enable getName]"
      incr gates_off_enable
    }
  }
}
report_line $report clock_gates $gates
report_line $report clock_gates_off_scan_enable $gates_off_enable
close $report
puts [exec cat $::env(LEVEL_DIR)/scan.rpt]
if {$others > 0} {
  error "$others flops have no scan twin"
}

write_db $stage_output
