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
# Port buffer of each bit
# ---------------------------------------------------------------------------

# Each bit is judged by flat timing of the repaired layout at SS and at FF
# (the tables of scripts/timing), less what the lane views, by which the
# top is signed off, read below flat timing on each side
# (tx_deskew_view_model). Each option of tx_deskew_options is a port buffer with
# the change that it makes to a bit's setup and hold slack at each corner,
# against the buffer that the bit has. A bit takes the option that leaves
# the largest of its four smallest slacks, and keeps its buffer unless an
# option gains more than tx_deskew_least.
proc read_tx_table {path} {
  set table [open $path r]
  gets $table header
  set columns [split $header "\t"]
  set rows [dict create]
  while {[gets $table line] >= 0} {
    set row [dict create]
    foreach name $columns value [split $line "\t"] {
      dict set row $name $value
    }
    dict set rows [dict get $row port] $row
  }
  close $table
  return $rows
}
set slow_table [read_tx_table $::env(TX_FLAT_TABLE)]
set fast_table [read_tx_table $::env(TX_FLAT_TABLE_FF)]
set choice [dict create]
dict for {port row} $slow_table {
  if {![dict exists $fast_table $port]} {
    error "tx deskew: $port is missing from the FF table"
  }
  set fast [dict get $fast_table $port]
  set slacks {}
  foreach slack [list [dict get $row setup_slack_ps] [dict get $row hold_slack_ps] \
                      [dict get $fast setup_slack_ps] [dict get $fast hold_slack_ps]] \
          model $tx_deskew_view_model {
    lappend slacks [expr {$slack - $model}]
  }
  set kept [tcl::mathfunc::min {*}$slacks]
  set best $kept
  set best_master ""
  foreach option $tx_deskew_options {
    set moved {}
    foreach slack $slacks change [lrange $option 1 4] {
      lappend moved [expr {$slack + $change}]
    }
    set worst [tcl::mathfunc::min {*}$moved]
    if {$worst > $best} {
      set best $worst
      set best_master [lindex $option 0]
    }
  }
  if {$best_master ne "" && $best > $kept + $tx_deskew_least} {
    dict set choice $port $best_master
  }
}
if {[dict size $choice] == 0} {
  puts "tx deskew: no bit to move"
}

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set counts [dict create]
dict for {port master_name} $choice {
  set master [[ord::get_db] findMaster $master_name]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      $buffer setDoNotTouch 0
      $buffer swapMaster $master
      $buffer setDoNotTouch 1
    }
  }
  dict incr counts $master_name
}
dict for {master_name count} $counts {
  puts "tx deskew: $count port buffers made $master_name"
}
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
lassign [check_spares] spares
puts "spares: $spares spare cells as inserted"

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT)/final.spef
}
report_stage route_final
