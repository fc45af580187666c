# ===========================================================================
# eco2_map.tcl : ECO 2's cones mapped onto free spare cells
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco2_edits.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(OUT)/reports/eco2_map.txt w]

# ---------------------------------------------------------------------------
# Edits of the cone copy
# ---------------------------------------------------------------------------

# New cells are not made: each takes a free spare of its master. Old cells
# that the copied cones no longer read stay in place, since no cell may go.
set cells {}
set masters [dict create]
set new_nets {}
set connects {}
set disconnects {}
set new_flops {}
set unread 0
set stream [open $::env(ECO_EDITS)]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    inst {
      lappend cells [lindex $line 1]
      dict set masters [lindex $line 1] [lindex $line 2]
    }
    net {
      lappend new_nets [lindex $line 1]
    }
    connect {
      lappend connects [lrange $line 1 end]
    }
    disconnect {
      lappend disconnects [lrange $line 1 end]
    }
    clock {
      lappend new_flops [lindex $line 1]
    }
    unread {
      incr unread
    }
    default {
      if {[string trim $line] ne ""} {
        error "eco2: unread edit: $line"
      }
    }
  }
}
close $stream
puts "eco2: [llength $cells] cells to map onto spares, [llength $new_flops] of them registers, $unread old cells left unread"

# A reference of the cone copy as a net of the database
proc reference_net {reference} {
  lassign $reference kind name pin
  set block [ord::get_db_block]
  switch $kind {
    net {
      return $name
    }
    port {
      return [[[$block findBTerm $name] getNet] getName]
    }
    pin {
      set net [[eco_iterm $name $pin] getNet]
      if {$net eq "NULL"} {
        error "eco2: $name/$pin has no net"
      }
      return [$net getName]
    }
  }
  error "eco2: unread reference $reference"
}

# ---------------------------------------------------------------------------
# Masters that run out
# ---------------------------------------------------------------------------

proc build_net_pins {} {
  set ::net_pins [dict create]
  foreach item $::connects {
    lassign $item cell pin kind name reference_pin
    dict lappend ::net_pins [reference_net [list $kind $name $reference_pin]] [list $cell $pin $kind $name]
  }
}
proc output_pin {pin} {
  return [expr {$pin in {Y QN Q}}]
}
build_net_pins

# Levels from the registers back: a gate that drives a register's pin is at
# level 0, and its drivers at level 1
proc cone_levels {} {
  set level [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {net members} $::net_pins {
      set driver ""
      set load_level ""
      foreach member $members {
        lassign $member cell pin
        if {[output_pin $pin] && [lsearch -exact $::cells $cell] >= 0 && [lsearch -exact $::new_flops $cell] < 0} {
          set driver $cell
        } elseif {![output_pin $pin]} {
          if {[lsearch -exact $::cells $cell] < 0 || [lsearch -exact $::new_flops $cell] >= 0} {
            set here 0
          } elseif {[dict exists $level $cell]} {
            set here [expr {[dict get $level $cell] + 1}]
          } else {
            continue
          }
          if {$load_level eq "" || $here < $load_level} {
            set load_level $here
          }
        }
      }
      if {$driver ne "" && $load_level ne ""
          && (![dict exists $level $driver] || [dict get $level $driver] > $load_level)} {
        dict set level $driver $load_level
        set changed 1
      }
    }
  }
  return $level
}

# A cell whose master has no free spare left is built from NAND2, NOR2 and
# inverters: its inputs move to the parts named, and the cell keeps its
# output as the last part
set decompositions {
  AND2x2_ASAP7_75t_R {{{nand NAND2x1_ASAP7_75t_R {A A B B}}} {INVx1_ASAP7_75t_R {A nand}}}
  OR2x2_ASAP7_75t_R  {{{nor NOR2x1_ASAP7_75t_R {A A B B}}} {INVx1_ASAP7_75t_R {A nor}}}
  AO21x1_ASAP7_75t_R {{{nand NAND2x1_ASAP7_75t_R {A1 A A2 B}} {inv INVx1_ASAP7_75t_R {B A}}} {NAND2x1_ASAP7_75t_R {A nand B inv}}}
  OA21x2_ASAP7_75t_R {{{nor NOR2x1_ASAP7_75t_R {A1 A A2 B}} {inv INVx1_ASAP7_75t_R {B A}}} {NOR2x1_ASAP7_75t_R {A nor B inv}}}
}
set free [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [eco_spare_free $inst]} {
    dict incr free [[$inst getMaster] getName]
  }
}
set wanted_count [dict create]
foreach cell $cells {
  dict incr wanted_count [dict get $masters $cell]
}
set level [cone_levels]
dict for {master count} $wanted_count {
  set short [expr {$count - ([dict exists $free $master] ? [dict get $free $master] : 0)}]
  if {$short <= 0} {
    continue
  }
  if {![dict exists $decompositions $master]} {
    error "eco2: $short more $master wanted than spares are free"
  }
  # The cells furthest from the registers are built from parts, since the
  # paths into the registers are the ones that setup binds
  set ranked {}
  foreach cell $cells {
    if {[dict get $masters $cell] eq $master} {
      lappend ranked [list [expr {[dict exists $level $cell] ? [dict get $level $cell] : 0}] $cell]
    }
  }
  lassign [dict get $decompositions $master] parts last
  foreach item [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {$short - 1}]] {
    set cell [lindex $item 1]
    set moved [dict create]
    foreach part $parts {
      lassign $part suffix part_master pins
      set part_cell "${cell}_$suffix"
      lappend cells $part_cell
      dict set masters $part_cell $part_master
      lappend new_nets "${cell}_${suffix}_net"
      lappend connects [list $part_cell Y net "${cell}_${suffix}_net" ""]
      foreach {from to} $pins {
        dict set moved $from [list $part_cell $to]
      }
    }
    lassign $last last_master last_pins
    dict set masters $cell $last_master
    set rewired {}
    foreach entry $connects {
      lassign $entry connect_cell pin
      if {$connect_cell eq $cell && [dict exists $moved $pin]} {
        lset entry 0 [lindex [dict get $moved $pin] 0]
        lset entry 1 [lindex [dict get $moved $pin] 1]
      }
      lappend rewired $entry
    }
    set connects $rewired
    foreach {pin suffix} $last_pins {
      lappend connects [list $cell $pin net "${cell}_${suffix}_net" ""]
    }
    puts "eco2: $cell ($master) built from [llength $parts] parts and $last_master"
  }
}
build_net_pins

# ---------------------------------------------------------------------------
# Places wanted
# ---------------------------------------------------------------------------

# Each new cell wants the mean of its inputs' drivers and its output's
# loads: placed cells, ports, and new cells already given a spare or a place

proc cell_point {cell} {
  if {[dict exists $::spare_of $cell]} {
    return [eco_center [dict get $::spare_of $cell]]
  }
  if {[dict exists $::wanted $cell]} {
    return [dict get $::wanted $cell]
  }
  if {[lsearch -exact $::cells $cell] < 0} {
    return [eco_center [eco_inst $cell]]
  }
  return {}
}

proc driver_point {members kind name} {
  set block [ord::get_db_block]
  switch $kind {
    pin {
      return [eco_center [eco_inst $name]]
    }
    port {
      set box [[$block findBTerm $name] getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  foreach member $members {
    lassign $member other pin
    if {[output_pin $pin]} {
      return [cell_point $other]
    }
  }
  return {}
}

proc wanted_point {cell} {
  set points {}
  dict for {net members} $::net_pins {
    foreach member $members {
      lassign $member member_cell pin kind name
      if {$member_cell ne $cell} {
        continue
      }
      if {[output_pin $pin]} {
        foreach other $members {
          if {[lindex $other 0] ne $cell && [llength [set point [cell_point [lindex $other 0]]]] > 0} {
            lappend points $point
          }
        }
      } elseif {[llength [set point [driver_point $members $kind $name]]] > 0} {
        lappend points $point
      }
    }
  }
  if {[llength $points] == 0} {
    return {}
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set wanted [dict create]
set spare_of [dict create]
proc place_rounds {cells rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach cell $cells {
      if {![dict exists $::spare_of $cell] && [llength [set point [wanted_point $cell]]] > 0} {
        dict set ::wanted $cell $point
      }
    }
  }
}

set level [cone_levels]

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

# Registers first, then the gates level by level back from the registers,
# each level placed again around the spares already taken
puts $report [format "%-28s %-24s %-28s %9s %9s" cell master spare x_um y_um]
set dbu [$block getDefUnits]
set taken {}
proc take_spares {cells} {
  foreach cell $cells {
    if {[dict exists $::spare_of $cell]} {
      continue
    }
    if {![dict exists $::wanted $cell]} {
      error "eco2: no place for $cell"
    }
    lassign [dict get $::wanted $cell] x y
    set spare [eco_nearest_spare [dict get $::masters $cell] $x $y $::taken]
    lappend ::taken [$spare getName]
    dict set ::spare_of $cell $spare
    lassign [eco_center $spare] sx sy
    puts $::report [format "%-28s %-24s %-28s %9.2f %9.2f" $cell [dict get $::masters $cell] [$spare getName] \
      [expr {double($sx) / $::dbu}] [expr {double($sy) / $::dbu}]]
  }
}
place_rounds $cells 4
take_spares $new_flops
set gates [lmap cell $cells {expr {[lsearch -exact $new_flops $cell] < 0 ? $cell : [continue]}}]
set deepest 0
foreach cell $gates {
  if {![dict exists $level $cell]} {
    error "eco2: $cell reaches no register"
  }
  set deepest [expr {max($deepest, [dict get $level $cell])}]
}
for {set depth 0} {$depth <= $deepest} {incr depth} {
  place_rounds $gates 4
  take_spares [lmap cell $gates {expr {[dict get $level $cell] == $depth ? $cell : [continue]}}]
}

proc target_inst {cell} {
  if {[dict exists $::spare_of $cell]} {
    return [[dict get $::spare_of $cell] getName]
  }
  return [[eco_inst $cell] getName]
}

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

foreach net $new_nets {
  eco_apply [list net $net]
}
foreach item $disconnects {
  lassign $item cell pin
  eco_apply [list disconnect [target_inst $cell] $pin]
}
foreach item $connects {
  lassign $item cell pin kind name reference_pin
  eco_apply [list connect [target_inst $cell] $pin [reference_net [list $kind $name $reference_pin]]]
}

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

# Leaves of the core clock that reach the core clock mux through buffers
# alone, never a lane's pin or a clock gate's output
proc ungated_core_leaf {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver getName] eq $::spare_clock_source} {
      return 1
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  if {[ungated_core_leaf $net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [eco_center [$iterm getInst]]
      }
    }
  }
}
puts "eco2: [dict size $leaves] ungated leaves of the core clock"

# Each new register takes the leaf whose buffer is nearest; a leaf with a
# register of its own cone is preferred within eco_leaf_slack of distance
set flop_spares {}
foreach flop $new_flops {
  set spare [dict get $spare_of $flop]
  lappend flop_spares $spare
  lassign [eco_center $spare] x y
  set best ""
  set best_distance 0
  dict for {net point} $leaves {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  eco_apply [list connect [$spare getName] CLK $best]
  puts $report [format "%-28s clock leaf %-28s at %.2f um" [$spare getName] $best [expr {double($best_distance) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The new registers take the scan enable of the nearest chained register and
# join the end of the top chain whose last register is nearest to them on
# the core clock mux's tree, so that no lockup latch is needed
proc nearest_inst {point candidates} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [eco_center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set chained {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend chained $inst
  }
}
foreach spare $flop_spares {
  set register [nearest_inst [eco_center $spare] $chained]
  eco_apply [list connect [$spare getName] SE [[[$register findITerm SE] getNet] getName]]
}

set sum_x 0
set sum_y 0
foreach spare $flop_spares {
  lassign [eco_center $spare] x y
  incr sum_x $x
  incr sum_y $y
}
set center [list [expr {$sum_x / [llength $flop_spares]}] [expr {$sum_y / [llength $flop_spares]}]]
set chain_end {}
set chain_distance 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set buffer [eco_inst "scan_out_buffer_$chain"]
  set last ""
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set last [$iterm getInst]
    }
  }
  if {$last eq "" || ![regexp {^SDF} [[$last getMaster] getName]] || ![ungated_core_leaf [[$last findITerm CLK] getNet]]} {
    continue
  }
  lassign [eco_center $last] x y
  set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
  if {$chain_end eq {} || $distance < $chain_distance} {
    set chain_end [list $chain $buffer $last]
    set chain_distance $distance
  }
}
if {$chain_end eq {}} {
  error "eco2: no top chain ends on an ungated leaf of the core clock"
}
lassign $chain_end chain buffer previous
set remaining $flop_spares
set order {}
while {[llength $remaining] > 0} {
  set next [nearest_inst [eco_center $previous] $remaining]
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  eco_apply [list connect [$next getName] SI [[[$previous findITerm QN] getNet] getName]]
  lappend order [$next getName]
  set previous $next
}
eco_apply [list connect [$buffer getName] A [[[$previous findITerm QN] getNet] getName]]
puts "eco2: [llength $order] registers join top chain $chain after its last register"
puts $report "chain $chain: [join $order { }]"

# ---------------------------------------------------------------------------
# Fanout and tap points
# ---------------------------------------------------------------------------

set new_net_names {}
foreach net [$block getNets] {
  if {[string match eco2_* [$net getName]]} {
    lappend new_net_names $net
  }
}
set added [eco_split_fanout $new_net_names $eco_fanout $eco_fanout_buffer $report]
puts "eco2: $added spare buffers split new nets of more than $eco_fanout loads"

# A net of the base that was sized for its own loads takes the spare loads
# behind buffers of their own
set base_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [eco_spare_free $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match eco2_* [$net getName]]
        && ![string match spare_* [$net getName]] && [lsearch -exact $base_nets $net] < 0
        && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend base_nets $net
    }
  }
}
set added [eco_split_fanout $base_nets $eco_fanout $eco_fanout_buffer $report 1 $eco_base_loads]
puts "eco2: $added spare buffers take the spare loads of base nets with more than $eco_base_loads"

set inputs {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [eco_spare_free $inst] || [regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] < 0} {
      lappend inputs $iterm
    }
  }
}
set moved [eco_retap $inputs $eco_tap_margin $report]
puts "eco2: $moved inputs tapped earlier on their buffered nets"

# ---------------------------------------------------------------------------
# Exchange by timing
# ---------------------------------------------------------------------------

set spare_gates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![regexp {^(SDF|TIE)} [[$inst getMaster] getName]]} {
    lappend spare_gates $inst
  }
}
set eco_swap_spef $::env(OUT)/eco2_untouched.spef
set kept [eco_untouched_spef [file rootname $::env(ECO_START)].spef $eco_swap_spef]
puts "eco2: $kept untouched nets of the base timed from its extraction"
set swaps [eco_swap_by_timing $spare_gates $eco_swap_rounds $eco_swap_candidates $eco_swap_target $report]
set eco_swap_spef ""
puts "eco2: $swaps exchanges of spares by timing"

# ---------------------------------------------------------------------------
# Hold at the fast corner, functional mode
# ---------------------------------------------------------------------------

set endpoints {}
foreach spare $flop_spares {
  lappend endpoints [$spare findITerm D]
}
set added [eco_mend_hold $endpoints $eco_hold_target $eco_hold_buffers $eco_hold_buffer $report]
puts "eco2: $added spare hold buffers in functional mode"

estimate_parasitics -placement
report_checks -path_delay min -through [get_pins -of_objects [get_cells [lmap s $flop_spares {$s getName}]]] \
  -group_path_count 20 -digits 1 > $::env(OUT)/reports/eco2_map_hold.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap s $flop_spares {$s getName}]]] \
  -group_path_count 20 -digits 1 > $::env(OUT)/reports/eco2_map_setup.txt
close $report

eco_write $::env(OUT)/eco2_resolved.txt
puts "eco2: [llength $eco_lines] resolved edits, [dict size $spare_of] spares taken"
