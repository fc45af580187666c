# ===========================================================================
# eco1.tcl : ECO 1 on the routed top of release 1.2
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Names with a hierarchy separator keep their brackets escaped in the database
proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: no pin $pin on $name"
  }
  return $iterm
}

proc eco_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [lindex $args 0]]
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
    }
    pin {
      set net [[eco_iterm {*}$args] getNet]
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco1: no net for $kind $args"
  }
  return $net
}

remove_fillers
global_route -start_incremental

set new_insts {}
set new_flops {}
set touched {}
set changed_registers {}
set removed 0
set stream [open $::env(ECO_EDITS)]
while {[gets $stream line] >= 0} {
  set words $line
  switch [lindex $words 0] {
    inst {
      set master [$db findMaster [lindex $words 2]]
      set name [string map {[ \\[ ] \\]} [lindex $words 1]]
      set inst [odb::dbInst_create $block $master $name]
      lappend new_insts $inst
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      set iterm [eco_iterm [lindex $words 1] [lindex $words 2]]
      set net [eco_net {*}[lrange $words 3 end]]
      $iterm connect $net
      dict set touched [$net getName] $net
    }
    disconnect {
      set iterm [eco_iterm [lindex $words 1] [lindex $words 2]]
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
      lappend changed_registers [$iterm getInst]
    }
    clock {
      lappend new_flops [eco_inst [lindex $words 1]]
    }
    remove {
      set inst [eco_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set touched [$net getName] $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      if {[string trim $line] ne ""} {
        error "eco1: unread edit: $line"
      }
    }
  }
}
close $stream

foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $new_insts] cells added, $removed removed, [llength $changed_registers] registers changed"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects, taken from
# placed cells and ports; chains of new cells settle in a few rounds
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return {}
  }
  return [$inst getLocation]
}

set new_set [dict create]
foreach inst $new_insts {
  dict set new_set [$inst getName] 1
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] eq [$inst getName]} {
          continue
        }
        set point [pin_point $other]
        if {$point ne {}} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

# New registers join the clock leaf of the nearest changed register
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best {}
  set best_distance 0
  foreach register $changed_registers {
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set clock [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock
  dict set touched [$clock getName] $clock
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# New registers take the scan enable of the nearest changed register and
# join, in order of distance, the end of the top chain whose last register
# is nearest to them on the same clock tree
proc tree_of {net} {
  regsub {^clknet_leaf_[0-9]+_} [$net getName] {} tree
  return $tree
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 0
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# The scan enable tree is held against repair: it is let go for the join
foreach flop $new_flops {
  set register [nearest $flop $changed_registers]
  set enable [[$register findITerm SE] getNet]
  set held [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$flop findITerm SE] connect $enable
  $enable setDoNotTouch $held
  dict set touched [$enable getName] $enable
}

set tree [tree_of [[[lindex $new_flops 0] findITerm CLK] getNet]]
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set center_x [expr {$sum_x / [llength $new_flops]}]
set center_y [expr {$sum_y / [llength $new_flops]}]
set chain_end {}
set chain_distance 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set buffer [eco_inst "scan_out_buffer_$chain"]
  set last {}
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set last [$iterm getInst]
    }
  }
  if {![string match SDF* [[$last getMaster] getName]] || [tree_of [[$last findITerm CLK] getNet]] ne $tree} {
    continue
  }
  lassign [$last getLocation] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$chain_end eq {} || $distance < $chain_distance} {
    set chain_end [list $chain $buffer $last]
    set chain_distance $distance
  }
}
if {$chain_end eq {}} {
  error "eco1: no top chain ends on the clock tree $tree"
}
lassign $chain_end chain buffer previous
set remaining $new_flops
set order {}
while {[llength $remaining] > 0} {
  set next [nearest $previous $remaining]
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  set link [[$previous findITerm QN] getNet]
  [$next findITerm SI] connect $link
  dict set touched [$link getName] $link
  lappend order [$next getName]
  set previous $next
}
set buffer_input [$buffer findITerm A]
$buffer_input disconnect
$buffer_input connect [[$previous findITerm QN] getNet]
puts "eco1: [llength $order] registers join top chain $chain after its last register"

# Only the new cells move: every other cell stays locked until the stage
# is routed, since repair legalizes what it adds too
set locked {}
set start_points [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set start_points [$inst getName] [$inst getLocation]
  }
}
detailed_placement
global_connect

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco1_placed

# ---------------------------------------------------------------------------
# Repair of the new paths
# ---------------------------------------------------------------------------

# The start cells and their nets are held, so that repair buffers and sizes
# only the new cells and the nets that they drive or read
set held_cells {}
foreach inst $locked {
  if {![[$inst getMaster] isBlock]} {
    lappend held_cells [$inst getName]
  }
}
set_dont_touch [get_cells $held_cells]
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_nets $held_nets]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco1_repaired
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

# ---------------------------------------------------------------------------
# Detailed route, fill and views
# ---------------------------------------------------------------------------

detailed_route -output_drc $::env(OUT)/reports/eco1_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $start_points [$inst getName]]} {
    puts "eco1: [$inst getName] moved from [dict get $start_points [$inst getName]] to [$inst getLocation]"
    incr moved
  }
  $inst setPlacementStatus PLACED
}
if {$moved > 0} {
  error "eco1: $moved start cells moved"
}

filler_placement $fill_cells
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
report_stage eco1_final
