# ===========================================================================
# cts_repair.tcl : timing and hold repair on the built trees
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/cts_tree.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks, reports and database
# ---------------------------------------------------------------------------

global_connect
check_supplies
check_endpoints $::env(OUT)/reports/cts_unconstrained.txt

estimate_parasitics -placement
report_stage cts
report_clock_skew > $::env(OUT)/reports/cts_skew.txt
report_clock_latency > $::env(OUT)/reports/cts_latency.txt

write_db $::env(OUT)/cts_repaired.odb
