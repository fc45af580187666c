# ===========================================================================
# place.tcl : repair and detailed placement
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/gplace.odb
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
report_stage place_repaired

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks, reports and database
# ---------------------------------------------------------------------------

global_connect
check_supplies
check_macros
check_endpoints $::env(OUT)/reports/place_unconstrained.txt

estimate_parasitics -placement
report_stage place

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
write_verilog $::env(OUT)/place.v

# ---------------------------------------------------------------------------
# Routability
# ---------------------------------------------------------------------------

# A trial global route after the database is written gives the congestion
# map of the placement; its guides are not kept.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(OUT)/reports/place_congestion.rpt
