# ===========================================================================
# gplace.tcl : global placement, scan chains and spare cells
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/floorplan.odb
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# After the chains, so that no chain takes a spare flop
source $::env(FLOW_DIR)/spares.tcl

# ---------------------------------------------------------------------------
# Checks, reports and database
# ---------------------------------------------------------------------------

check_supplies
check_macros
check_endpoints $::env(OUT)/reports/gplace_unconstrained.txt

estimate_parasitics -placement
report_stage gplace

write_db $::env(OUT)/gplace.odb
write_def $::env(OUT)/gplace.def
write_verilog $::env(OUT)/gplace.v
