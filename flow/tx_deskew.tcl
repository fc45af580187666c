# ===========================================================================
# tx_deskew.tcl : per-bit deskew of the tx data, final views
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ---------------------------------------------------------------------------
# Slower port buffers
# ---------------------------------------------------------------------------

# The lane views cannot time the tx window, so each bit is judged by flat
# timing of the repaired layout at SS (the table of scripts/timing). The
# slower buffer costs a bit tx_deskew_setup_cost of setup slack and gives it
# less hold slack back, so only a bit whose setup slack exceeds its hold
# slack by more than that cost gains by it.
set table [open $::env(TX_FLAT_TABLE) r]
gets $table header
set columns [split $header "\t"]
set slower {}
while {[gets $table line] >= 0} {
  set row [dict create]
  foreach name $columns value [split $line "\t"] {
    dict set row $name $value
  }
  set balance [expr {[dict get $row setup_slack_ps] - [dict get $row hold_slack_ps]}]
  if {$balance > $tx_deskew_setup_cost} {
    lappend slower [dict get $row port]
  }
}
close $table
if {[llength $slower] == 0} {
  puts "tx deskew: no bit to move"
}

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tx_deskew_buffer]
foreach port $slower {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      $buffer setDoNotTouch 0
      $buffer swapMaster $master
      $buffer setDoNotTouch 1
    }
  }
}
puts "tx deskew: [llength $slower] port buffers made slower"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(OUT)/reports/deskew_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# ---------------------------------------------------------------------------
# Fill and final views
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT)/final.spef
}
report_stage route_final
