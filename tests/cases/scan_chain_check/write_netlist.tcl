# Netlist of a database without its physical-only cells

read_db $::env(NETLIST_SOURCE)

# List the masters without signal pins, and covers such as bond pads
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals || [string match COVER* [$master getType]]} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_TARGET)
