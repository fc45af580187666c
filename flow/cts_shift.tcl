# ===========================================================================
# cts_shift.tcl : hold repair of the scan shift mode
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

# In shift every flop runs on scan_clk, so paths that cross clocks in
# functional mode, such as the FIFO's pointers into their synchronizers,
# become paths of one clock with a hold check of their own.
read_db $::env(OUT)/cts_repaired.odb
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_endpoints $::env(OUT)/reports/cts_shift_unconstrained.txt
estimate_parasitics -placement
report_stage cts_shift

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
