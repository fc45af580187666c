# ===========================================================================
# eco2_route.tcl : ECO 2's touched nets routed, every cell in place
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco2_edits.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_clock_layer-$eco_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------------------
# Edits and route
# ---------------------------------------------------------------------------

# Every net that a pin joined or left loses its wires and is routed again.
# Their guides stay below eco_top_layer, so that the layers above keep
# their masks where the route allows. The detailed router keeps the base's
# top layer, since below it every net with wire above would be routed anew.
global_route -start_incremental
eco_replay $::env(OUT)/eco2_resolved.txt
set touched 0
dict for {name flag} $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
global_route -end_incremental
puts "eco2: [llength $eco_lines] edits, $touched nets to route"

detailed_route -output_drc $::env(OUT)/reports/eco2_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# A metal-only change: every cell of the start, fill too, in its place and
# of its master, and none added
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts "Error: eco2: cell $name is new"
    incr faults
  } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "Error: eco2: cell $name changed from [dict get $start $name]"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $start]} {
  puts "Error: eco2: [llength [$block getInsts]] cells against [dict size $start] at the start"
  incr faults
}
if {$faults > 0} {
  error "eco2: $faults cells differ from the start"
}
global_connect
check_placement -verbose
check_supplies

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT)/final.spef
}
set spare_check 0
report_stage eco2_final
