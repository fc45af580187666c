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

# At the top, each tx port keeps its one buffer and is left out of repair,
# so that data and the forwarded clock stay as balanced as the lane left them.
# Hold repair with both corners loaded reads the forwarded clock's latency
# of the wrong corner and would pad the data.
if {[info exists tx_port_patterns]} {
  set tx_nets [get_nets -of_objects [get_ports $tx_port_patterns]]
  set tx_buffers [get_cells -of_objects [get_pins -of_objects $tx_nets -filter "direction==output"]]
  # Each takes the fast flavour tx_port_vt at its size, which shortens both
  # unshared branches of the tx window alike
  foreach buffer $tx_buffers {
    set inst [sta::sta_to_db_inst $buffer]
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$tx_port_vt" fast]} {
      error "tx ports: no flavour suffix on $name"
    }
    set master [[ord::get_db] findMaster $fast]
    if {$master eq "NULL" || $master eq ""} {
      error "tx ports: no master $fast"
    }
    $inst swapMaster $master
  }
  set_dont_touch $tx_nets
  set_dont_touch $tx_buffers
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $tx_buffers -filter "direction==input"]]
  puts "tx ports: [llength $tx_buffers] buffers held, in flavour $tx_port_vt"
}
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
