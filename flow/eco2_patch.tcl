# ===========================================================================
# eco2_patch.tcl : ECO 2's edits written out for the held route
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco2_edits.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Start of the change
# ---------------------------------------------------------------------------

set stream [open $::env(OUT)/eco2_cells.txt w]
foreach inst [$block getInsts] {
  puts $stream [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
close $stream

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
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

set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

eco_replay $::env(OUT)/eco2_resolved.txt

# A touched net whose pins are those of the start keeps its wire. One that
# only gained pins keeps its wire when it lies within eco_top_layer, and
# the router joins the new pins to it. Every other touched net loses its
# wire, including one that only gained pins but has wire above
# eco_top_layer, because the router rebuilds such a net on every layer.
set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
set unchanged 0
set extended 0
set cleared 0
set stream [open $::env(OUT)/eco2_nets.txt w]
dict for {name flag} $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set pins [net_pins $net]
  set wire [$net getWire]
  if {[dict exists $start_pins $name] && $wire ne "NULL"} {
    set before [dict get $start_pins $name]
    if {$pins eq $before} {
      incr unchanged
      continue
    }
    set lost 0
    foreach pin $before {
      if {[lsearch -exact -sorted $pins $pin] < 0} {
        incr lost
      }
    }
    if {$lost == 0 && [wire_top_level $wire] <= $top_level} {
      puts $stream $name
      incr extended
      continue
    }
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream $name
  incr cleared
}
close $stream
puts "eco2: [llength $eco_lines] edits, [dict size $eco_touched] nets touched,\
  $unchanged with their pins, $extended with new pins, $cleared to route anew"

# The DEF carries no dont_touch marks
set stream [open $::env(OUT)/eco2_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $stream [list inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $stream [list net [$net getName]]
  }
}
close $stream

write_def $::env(OUT)/eco2_patched.def
