# ===========================================================================
# cts_top.tcl : clock trees of the top
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/place.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# Clock nets that drive no register, memory or lane pin of their own are the
# trunk, routed on the upper layers
proc clock_trunk_layers {} {
  set block [ord::get_db_block]
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]] && [string match clkbuf* [[$iterm getInst] getName]]} {
        incr buffers
      } else {
        incr sinks
      }
    }
    if {$sinks == 0 && $buffers > 0} {
      lappend trunk_nets [$net getName]
    }
  }
  route_on_layers $::trunk_layers [get_nets $trunk_nets]
  puts "trunk: [llength $trunk_nets] clock nets on $::trunk_layers"
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The lanes' clock pins are balanced by the insertion delay that their views
# give, and the memories take leaf buffers of their own on the register tree
source $::env(FLOW_DIR)/tx_branch.tcl
tx_branch_hold

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Each lane's tx clock mux joins the leaf of the lane's core_clk pin
tx_branch_feed

# ---------------------------------------------------------------------------
# scan_clk
# ---------------------------------------------------------------------------

# scan_clk reaches the lanes' scan_clk pins and the clock muxes. Its tree is
# built after the functional trees, with both clocks passing the muxes, so
# that the lanes' branches are balanced against the top's trees behind the
# muxes while the functional trees stay as built. The buffers that placement
# repair put on the net are taken out first.
source $::env(FLOW_DIR)/scan_clock.tcl

# ---------------------------------------------------------------------------
# tx clock branches
# ---------------------------------------------------------------------------

# The tx muxes' scan inputs join the leaves of the lanes' scan_clk pins; then
# each branch gets the buffers that give the lane's planned offsets
tx_branch_scan_feed
tx_branch_build
tx_branch_shift_tune
tx_branch_keep

# ---------------------------------------------------------------------------
# Balance across the hierarchy
# ---------------------------------------------------------------------------

# The lanes' pins are drawn to the latest of them and the top's registers
# are centred among the lanes' sinks, in both modes, on global routing with
# the trunk on its own layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
clock_trunk_layers
source $::env(FLOW_DIR)/clock_balance.tcl

# Leaves of the top's own registers that come out well ahead of the rest
# get delay first, as in the lane, so that the top's window is narrow
# before it is centred among the lanes'. Placement puts the bank
# controller 3 and media bank 0 registers next to the core clock mux, 53 ps
# ahead of the mean, beyond sign-off's 47 ps for the port registers.
if {[info exists clock_leaf_span]} {
  balance_leaves core_clk
}
balance_all

# ---------------------------------------------------------------------------
# Trunk layers
# ---------------------------------------------------------------------------

clock_trunk_layers

# ---------------------------------------------------------------------------
# Legal placement and database
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $::env(OUT)/reports/cts_tree_latency.txt
write_db $::env(OUT)/cts_tree.odb
