# ===========================================================================
# eco.tcl : functional repair of the routed database
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/eco_shift.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# The tx ports' nets and buffers are dont_touch, so this repair cannot mend
# their hold, which the deskew stage sets. Left in, one of them stays the
# worst hold endpoint and each round is undone with every fix made elsewhere.
set_false_path -hold -to [get_ports $tx_port_patterns]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

routed_repair $eco_rounds $eco_hold_margin $extract_args

# ---------------------------------------------------------------------------
# Fill and database
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The tx deskew stage follows and writes the final views
write_db $::env(OUT)/eco.odb
write_verilog $::env(OUT)/eco.v

extract_parasitics {*}$extract_args
write_spef $::env(OUT)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT)/eco.spef
}
report_stage eco
