# ===========================================================================
# eco2_detail.tcl : ECO 2's nets routed beside held wiring
# ===========================================================================

# The router moves the wires of routed neighbours and climbs to its top
# layer whatever the guides say. Every net that keeps its wiring is made
# special here, with its shapes as special wires, so that the router can
# only route around it. The session starts from the DEF because the same
# conversion on a database read from .odb crashes.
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

proc wire_top_level {wire} {
  set level 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# Touched nets that kept a wire above eco_top_layer are routed first, up to
# the top layer, since the router rebuilds any net with wire above its own
# top layer. So are the nets that eco2_final.tcl found on failing setup
# paths in an earlier round, without their wires. The rest wait as special
# nets without shapes or with their kept wires.
set faster [dict create]
if {[file exists $::env(OUT)/eco2_upper_nets.txt]} {
  set stream [open $::env(OUT)/eco2_upper_nets.txt]
  foreach name [split [string trim [read $stream]] \n] {
    dict set faster $name 1
  }
  close $stream
}

set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
set upper {}
set lower {}
set parked [dict create]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $faster $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend upper $net
  } elseif {[dict exists $route $name]} {
    if {[$net getWire] ne "NULL" && [wire_top_level [$net getWire]] > $top_level} {
      lappend upper $net
    } else {
      lappend lower $net
      dict set parked $name [hold_net $net]
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [hold_net $net]
    incr held
  }
}
puts "eco2: $held nets held, [llength $upper] touched nets routed up to $max_routing_layer\
  ([dict size $faster] for setup), [llength $lower] up to $eco_top_layer"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

file delete -force $::env(OUT)/reports/eco2_drc_upper.rpt
if {[llength $upper] > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  global_route
  detailed_route -output_drc $::env(OUT)/reports/eco2_drc_upper.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

foreach net $upper {
  dict set parked [$net getName] [hold_net $net]
}
foreach net $lower {
  release_net $net [dict get $parked [$net getName]]
}
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_clock_layer-$eco_top_layer
global_route
detailed_route -output_drc $::env(OUT)/reports/eco2_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $eco_top_layer

foreach net $upper {
  release_net $net [dict get $parked [$net getName]]
}
write_def $::env(OUT)/eco2_routed.def
