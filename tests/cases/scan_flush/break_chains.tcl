# Broken copy of the placed sort_network

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]

# First flop of each chain, as the flow's report names it
set first {}
set report [open $::env(GOOD_REPORT)]
set lines [split [string trim [read $report]] "\n"]
close $report
foreach line $lines {
  regexp {^chain (\d+) length (\d+) .* first (\S+) last} $line match index length name
  dict set first $index [$block findInst $name]
}

# Cut chain 1 at its head and tie the flop's scan input low
set head [dict get $first 1]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] broken_scan_tie]
set low [odb::dbNet_create $block broken_scan_low]
[$tie findITerm L_LO] connect $low
[$head findITerm SCD] disconnect
[$head findITerm SCD] connect $low
puts "cut chain 1 at [$head getName]"

# Clear chain 2's head from the scan data that it shifts
set head [dict get $first 2]
set data [[$head findITerm SCD] getNet]
[$head findITerm RESET_B] disconnect
[$head findITerm RESET_B] connect $data
puts "tied the reset of [$head getName] to [$data getName]"

# Count chain 0 one clock deeper in the report
set report [open $::env(BROKEN_REPORT) w]
foreach line $lines {
  if {[regexp {^chain 0 length \d+ shift (\d+)} $line match shift]} {
    regsub {shift \d+} $line "shift [expr {$shift + 1}]" line
    puts "counted chain 0 as [expr {$shift + 1}] clocks deep"
  }
  puts $report $line
}
close $report

write_db $::env(BROKEN_DATABASE)
