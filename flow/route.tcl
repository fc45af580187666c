# ===========================================================================
# route.tcl : global and detailed routing, fill and final views
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ---------------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------------

global_route -congestion_report_file $::env(OUT)/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired
write_db $::env(OUT)/global_route.odb

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $::env(OUT)/reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# ---------------------------------------------------------------------------
# Fill and final views
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The views are written before extraction, which drops the router's patches
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT)/final.spef
}
report_stage route
