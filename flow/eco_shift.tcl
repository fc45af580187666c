# ===========================================================================
# eco_shift.tcl : hold repair of the routed database in shift
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/final.odb
write_db $::env(OUT)/route.odb

set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The tx ports' nets and buffers are dont_touch, so this repair cannot mend
# their hold, which the deskew stage sets. Left in, one of them stays the
# worst hold endpoint and each round is undone with every fix made elsewhere.
set_false_path -hold -to [get_ports $tx_port_patterns]

# Setup in shift has microseconds to spare, so this round is for hold
remove_fillers
routed_repair $eco_rounds $eco_hold_margin \
  [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

write_db $::env(OUT)/eco_shift.odb
