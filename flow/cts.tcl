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

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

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
# Legal placement and database
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $::env(OUT)/cts_tree.odb
