# ===========================================================================
# tx_balance.tcl : flavours of the tx clock branch on the routed lane
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(OUT)/final.spef

# Routing moved the tx window's balance by 5 to 13 ps between builds, more
# than the estimate that sized the branch allows for. The cells of the tx
# clock branch (the delay stages, the gate and the tx_clk port buffer) are
# therefore given, on the routed lane, the flavours that leave the larger
# of the window's two smaller slacks at SS. A flavour keeps the footprint,
# so the routing stands.
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set port_buffer [driver_of [[$block findBTerm $tx_clock_port] getNet]]
set gate [driver_of [[$port_buffer findITerm A] getNet]]
if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
  error "tx balance: no clock gate behind the $tx_clock_port port buffer"
}
set branch [list $port_buffer $gate]
set inst [driver_of [[$gate findITerm CLK] getNet]]
while {$inst ne "" && [string match tx_clock_delay_* [$inst getName]]} {
  lappend branch $inst
  set inst [driver_of [[$inst findITerm A] getNet]]
}

proc flavours_of {inst} {
  if {[string match tx_clock_delay_* [$inst getName]]} {
    return $::tx_balance_delay_flavours
  }
  return $::tx_balance_flavours
}

proc master_in {inst flavour} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$flavour" name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "tx balance: no master $name"
  }
  return $master
}

proc tx_slack {min_max} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_group $::tx_path_group -path_delay $min_max -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return [expr {$worst * 1e12}]
}

# Every combination of flavours, one cell after another
set combinations {{}}
foreach inst $branch {
  set grown {}
  foreach combination $combinations {
    foreach flavour [flavours_of $inst] {
      lappend grown [concat $combination [list $flavour]]
    }
  }
  set combinations $grown
}

foreach inst $branch {
  $inst setDoNotTouch 0
}
set report [open $::env(OUT)/reports/tx_balance.txt w]
puts $report "cells: [lmap inst $branch {$inst getName}]"
set start [lmap inst $branch {[$inst getMaster] getName}]
set best ""
set best_value -1e30
foreach combination $combinations {
  foreach inst $branch flavour $combination {
    $inst swapMaster [master_in $inst $flavour]
  }
  set setup [tx_slack max]
  set hold [tx_slack min]
  puts $report [format "%-14s setup %6.1f hold %6.1f" $combination $setup $hold]
  if {min($setup, $hold) > $best_value} {
    set best $combination
    set best_value [expr {min($setup, $hold)}]
  }
}
foreach inst $branch flavour $best {
  $inst swapMaster [master_in $inst $flavour]
  $inst setDoNotTouch 1
}
set setup [tx_slack max]
set hold [tx_slack min]
puts $report [format "chosen %s: setup %.1f ps, hold %.1f ps (from %s)" $best $setup $hold $start]
close $report
puts [format "tx balance: %s, setup %.1f ps, hold %.1f ps at SS" \
  [lmap inst $branch {[$inst getMaster] getName}] $setup $hold]

lassign [check_spares] spares
puts "spares: $spares spare cells as inserted"

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
