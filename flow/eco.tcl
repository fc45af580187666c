# ===========================================================================
# eco.tcl : functional repair of the routed database, final views
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/eco_shift.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_routed_timing -rounds $eco_rounds -hold_margin $eco_hold_margin -extract_args $extract_args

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

extract_parasitics {*}$extract_args
write_spef $::env(OUT)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT)/final.spef
}
report_stage eco
