# ===========================================================================
# cts.tcl : clock trees and the tx clock leaf
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/place.odb

# The constraints are read as after the tree, so that the estimate of
# tx_clk's branch for placement is left out
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The tx group's own clock pin gets no tree: its sinks are taken off its
# net while the trees are built, and put back after
set block [ord::get_db_block]
set tx_launch_sinks {}
if {[info exists tx_launch_clock_pin]} {
  set tx_launch_net [[$block findBTerm $tx_launch_clock_pin] getNet]
  foreach iterm [$tx_launch_net getITerms] {
    lappend tx_launch_sinks [list [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  puts "tree: [llength $tx_launch_sinks] sinks of $tx_launch_clock_pin held out"
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

foreach sink $tx_launch_sinks {
  lassign $sink inst pin
  [$inst findITerm $pin] connect $tx_launch_net
}

# ---------------------------------------------------------------------------
# tx clock leaf
# ---------------------------------------------------------------------------

if {[info exists tx_leaf_buffer]} {
  source $::env(FLOW_DIR)/tx_leaf.tcl
}

# ---------------------------------------------------------------------------
# scan_clk
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_clock.tcl

# ---------------------------------------------------------------------------
# Early leaves
# ---------------------------------------------------------------------------

if {[info exists clock_leaf_span]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  source $::env(FLOW_DIR)/clock_balance.tcl
  set_propagated_clock [all_clocks]
  balance_leaves core_clk
}

# ---------------------------------------------------------------------------
# Legal placement and database
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $::env(OUT)/cts_tree.odb
