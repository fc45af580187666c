# ===========================================================================
# eco2_held.tcl : ECO 2's nets routed beside held wiring
# ===========================================================================

# The detailed router moves the wires of routed neighbours, on any layer.
# Every net that keeps its wiring is made special here, with its shapes as
# special wires, so that the router can only route around it. The session starts from the DEF because the same conversion on
# a database read from .odb crashes.
source $::env(FLOW_DIR)/load.tcl
read_def $::env(OUT)/eco2_patched.def
set block [ord::get_db_block]

set route [dict create]
set stream [open $::env(OUT)/eco2_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
  dict set route $name 1
}
close $stream

# ---------------------------------------------------------------------------
# Held wiring
# ---------------------------------------------------------------------------

# The net's shapes become special wires and its wire is detached, so that
# release_net can give it back unchanged
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
  }
  $net setSpecial
  return $wire
}

proc release_net {net wire} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route [$net getName]]} {
    continue
  }
  dict set held $net [hold_net $net]
}
puts "eco2: [dict size $held] nets held, [dict size $route] routed up to $eco_top_layer"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_clock_layer-$eco_top_layer

global_route
detailed_route -output_drc $::env(OUT)/reports/eco2_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $eco_top_layer

dict for {net wire} $held {
  release_net $net $wire
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set stream [open $::env(OUT)/eco2_dont_touch.txt]
while {[gets $stream line] >= 0} {
  lassign $line kind name
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    error "eco2: no $kind $name to keep dont_touch"
  }
  $object setDoNotTouch 1
}
close $stream

# A metal-only change: every cell of the start, fill too, in its place and
# of its master, and none added
set start [dict create]
set stream [open $::env(OUT)/eco2_cells.txt]
while {[gets $stream line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $stream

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
if {[file size $::env(OUT)/reports/eco2_drc.rpt] > 0} {
  error "eco2: DRC violations in $::env(OUT)/reports/eco2_drc.rpt"
}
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
