# SRAM input hold repair

# Hold repair at the SRAM input pins alone, by delay cells in front of each pin, so that the other loads
# of a net keep their setup slack

proc sram_pin_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach {group patterns} $::env(SRAM_PIN_GROUPS) {
      foreach pattern $patterns {
        foreach iterm [$inst getITerms] {
          if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend records [list $iterm $group]
          }
        }
      }
    }
  }
  return $records
}

proc sram_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sram_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc sram_pin_slack {iterm delay} {
  set path [find_timing_paths -to [sram_pin $iterm] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path] == 0} {
    return ""
  }
  return [get_property $path slack]
}

proc report_sram_hold {label} {
  set worst {}
  foreach record [sram_pin_records] {
    lassign $record iterm group
    set slack [sram_pin_slack $iterm min]
    if {$slack ne "" && (![dict exists $worst $group] || $slack < [dict get $worst $group])} {
      dict set worst $group $slack
    }
  }
  dict for {group slack} $worst {
    puts [format "SRAM hold %s: %-8s %.3f ns" $label $group $slack]
  }
}

# Add delay cells until every pin has the hold margin, while setup keeps its own. Returns the new cells
# and the nets that lost a pin to them.
proc repair_sram_hold {cell margin setup_margin max_cells prefix} {
  set block [ord::get_db_block]
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  set added 0
  set changed_nets {}
  foreach record [sram_pin_records] {
    lassign $record iterm group
    set slack [sram_pin_slack $iterm min]
    set steps 0
    while {$slack ne "" && $slack < $margin && $steps < $max_cells} {
      set setup [sram_pin_slack $iterm max]
      if {$setup ne "" && $setup < $setup_margin} {
        puts "SRAM hold: [get_full_name [sram_pin $iterm]] left at $slack ns, setup $setup ns"
        break
      }
      set net [$iterm getNet]
      dict set changed_nets [$net getName] $net
      lassign [sram_pin_point $iterm] x y
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [sram_pin $iterm] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name ${prefix}_$added -net_name ${prefix}_$added
      incr added
      incr steps
      set slack [sram_pin_slack $iterm min]
    }
  }

  # The tool appends a number to each name and puts the cell in its load's module, so find the new cells
  # by what was there before
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  if {[llength $new_cells] != $added} {
    error "SRAM hold: $added delay cells inserted, [llength $new_cells] new instances found"
  }
  puts "SRAM hold: $added delay cells on [dict size $changed_nets] nets"
  return [list $new_cells [dict values $changed_nets]]
}
