# ===========================================================================
# scan_stitch.tcl : scan chains by location, lockup latches, scan enable tree
# ===========================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# ---------------------------------------------------------------------------
# Clock root of each scan flop
# ---------------------------------------------------------------------------

# The root is the first driver on the clock path that is neither a buffer,
# an inverter nor a clock gate: the clock multiplexer of its domain.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return [$net getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
set domains [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend domains $root $inst
  dict set roots $inst $root
  lappend flops $inst
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Each chain takes an equal share of the flops in a vertical strip of the
# core, from west to east, to match its pins on the north edge. Inside a
# chain the flops are taken one clock domain after another, in bands of
# rows: down the west half and back up the east half, so that the chain
# starts and ends near its pins and the clock changes once a domain.
set strip_order {}
foreach inst $flops {
  lassign [center $inst] x y
  lappend strip_order [list $x $inst]
}
set strip_order [lsort -integer -index 0 $strip_order]
set flop_count [llength $flops]
set band [expr {int($scan_band * $dbu)}]

# A chain never ends on the first stage of a synchronizer, and no lockup
# latch follows one, since either would be a second load of that stage
proc is_sync_first {inst} {
  return [regexp {stage1} [$inst getName]]
}

# Each chain's share of the strips. First stages whose clock tree has no
# other flop in their chain's share join the nearest chain that has one,
# so that they never make a run of their own between two lockup latches.
set shares {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set share {}
  foreach item [lrange $strip_order $first $last] {
    lappend share [lindex $item 1]
  }
  lappend shares $share
}
set others [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach inst [lindex $shares $chain] {
    if {![is_sync_first $inst]} {
      dict set others $chain,[dict get $roots $inst] 1
    }
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set kept {}
  foreach inst [lindex $shares $chain] {
    set root [dict get $roots $inst]
    if {![is_sync_first $inst] || [dict exists $others $chain,$root]} {
      lappend kept $inst
      continue
    }
    set target -1
    for {set step 1} {$step < $scan_chains && $target < 0} {incr step} {
      foreach candidate [list [expr {$chain - $step}] [expr {$chain + $step}]] {
        if {$candidate >= 0 && $candidate < $scan_chains && [dict exists $others $candidate,$root]} {
          set target $candidate
          break
        }
      }
    }
    if {$target < 0} {
      lappend kept $inst
    } else {
      lset shares $target [linsert [lindex $shares $target] end $inst]
    }
  }
  lset shares $chain $kept
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set by_root [dict create]
  foreach inst [lindex $shares $chain] {
    dict lappend by_root [dict get $roots $inst] $inst
  }
  set members {}
  foreach root [lsort [dict keys $by_root]] {
    set west {}
    set east {}
    set domain_flops [dict get $by_root $root]
    set middle [expr {[llength $domain_flops] / 2}]
    set index 0
    foreach inst $domain_flops {
      lassign [center $inst] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      if {$index < $middle} {
        lappend west [list $row $key $inst]
      } else {
        lappend east [list $row $key $inst]
      }
      incr index
    }
    foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $west]] {
      lappend members [list $root [lindex $item 2]]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $east]] {
      lappend members [list $root [lindex $item 2]]
    }
  }
  lappend chains $members
}
puts "scan: $flop_count flops in [dict size $domains] clock domains, $scan_chains chains"

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst anchor} {
  lassign [center $anchor] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}


# Nor does a run of one clock tree inside a chain, since the lockup latch
# that follows would be a second load of the first stage. The nearest
# earlier flop of the run that is no first stage takes the last place.
proc sync_first_inward {members} {
  set last [expr {[llength $members] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    set root [lindex $members $i 0]
    if {$root eq [lindex $members [expr {$i + 1}] 0] || ![is_sync_first [lindex $members $i 1]]} {
      continue
    }
    for {set k [expr {$i - 1}]} {$k >= 0 && [lindex $members $k 0] eq $root} {incr k -1} {
      if {![is_sync_first [lindex $members $k 1]]} {
        break
      }
    }
    if {$k >= 0 && [lindex $members $k 0] eq $root && ![is_sync_first [lindex $members $k 1]]} {
      set item [lindex $members $k]
      set members [linsert [lreplace $members $k $k] $i $item]
    }
  }
  return $members
}

set report [open $::env(OUT)/reports/scan_chains.txt w]
puts $report [format "%-6s %-7s %-8s %s" chain flops lockups "first ... last"]
set lockup_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster $scan_buffer]
set lockups 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] == 0} {
    continue
  }
  if {[is_sync_first [lindex $members end 1]]} {
    for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
      if {![is_sync_first [lindex $members $k 1]]} {
        break
      }
    }
    if {$k >= 0} {
      set item [lindex $members $k]
      set members [lreplace $members $k $k]
      lappend members $item
    }
  }
  set members [sync_first_inward $members]

  set previous ""
  set previous_root ""
  set chain_lockups 0
  foreach item $members {
    lassign $item root inst
    set scan_in [$inst findITerm SI]
    if {$previous eq ""} {
      $scan_in connect [[$block findBTerm "scan_in\[[expr {$chain + $scan_chain_offset}]\]"] getNet]
    } elseif {$root ne $previous_root} {
      # A lockup latch on the launching clock holds the bit for half a
      # cycle where the chain passes to another clock tree.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm D] connect [output_net $previous QN]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $latch_net
      $scan_in connect $latch_net
      place_near $latch $previous
      incr chain_lockups
    } else {
      $scan_in connect [output_net $previous QN]
    }
    set previous $inst
    set previous_root $root
  }

  # Chain output: the tie cell of the RTL goes, a buffer drives the port
  set out_net [[$block findBTerm "scan_out\[[expr {$chain + $scan_chain_offset}]\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[regexp {^TIE} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [output_net $previous QN]
  [$buffer findITerm Y] connect $out_net
  place_near $buffer $previous

  incr lockups $chain_lockups
  puts $report [format "%-6d %-7d %-8d %s ... %s" $chain [llength $members] $chain_lockups \
    [[lindex $members 0 1] getName] [[lindex $members end 1] getName]]
}
close $report

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# Every enable pin (scan flops, clock gates and, at the top, the lanes) is
# taken off the buffers that timing-driven placement put in. In each tile of
# the core, buffers drive groups of nearby pins, at most scan_en_fanout each.
set enable_net [[$block findBTerm scan_en] getNet]
set tile [expr {int($scan_en_tile * $dbu)}]
set tiles [dict create]
set old_nets {}
set block_sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $master]} {
    set sink [$inst findITerm SE]
  } elseif {[[$inst getMaster] isBlock]} {
    set sink [$inst findITerm scan_en]
  } else {
    continue
  }
  if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
    continue
  }
  lappend old_nets [$sink getNet]
  $sink disconnect
  if {[[$inst getMaster] isBlock]} {
    lappend block_sinks $sink
    continue
  }
  lassign [center $inst] x y
  dict lappend tiles "[expr {$x / $tile}]_[expr {$y / $tile}]" $sink
}

# A hardened block has its own tree behind its pin. It gets a chain of
# strong buffers of its own from the port, spaced along an L-shaped way, and
# kept from repair, which was seen to build long chains of small inverters
# across the die here.
set spine_buffers 0
set tile_net $enable_net
if {[llength $block_sinks] > 0} {
  set port_box [[$block findBTerm scan_en] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set spine_master [$db findMaster $scan_en_spine_buffer]
  set spacing [expr {int($scan_en_spine_spacing * $dbu)}]

  # The port drives two roots only: one for the chains to the blocks and
  # one for the tile buffers, so that neither waits behind the other's load
  set spine_root [odb::dbInst_create $block [$db findMaster $scan_en_root_buffer] scan_en_spine_root]
  set spine_root_net [odb::dbNet_create $block scan_en_spine_root_net]
  [$spine_root findITerm A] connect $enable_net
  [$spine_root findITerm Y] connect $spine_root_net
  $spine_root setLocation $port_x [expr {[$port_box yMin] - $spacing / 10}]
  $spine_root setPlacementStatus PLACED
  $spine_root setDoNotTouch 1
  set tile_root [odb::dbInst_create $block [$db findMaster $scan_en_root_buffer] scan_en_tile_root]
  set tile_net [odb::dbNet_create $block scan_en_tile_root_net]
  [$tile_root findITerm A] connect $enable_net
  [$tile_root findITerm Y] connect $tile_net
  $tile_root setLocation $port_x [expr {[$port_box yMin] - $spacing / 5}]
  $tile_root setPlacementStatus PLACED
  set spine_nets [list $spine_root_net]
  foreach sink $block_sinks {
    set sink_box [$sink getBBox]
    set sink_x [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
    set sink_y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
    set across [expr {abs($sink_x - $port_x)}]
    set length [expr {$across + abs($sink_y - $port_y)}]
    set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set name [[$sink getInst] getName]
    set net $spine_root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set way [expr {$length * $stage / ($stages + 1)}]
      if {$way <= $across} {
        set x [expr {$port_x + ($sink_x > $port_x ? $way : -$way)}]
        set y $port_y
      } else {
        set x $sink_x
        set y [expr {$port_y + ($sink_y > $port_y ? 1 : -1) * ($way - $across)}]
      }
      set buffer [odb::dbInst_create $block $spine_master "scan_en_spine_${name}_$stage"]
      set next_net [odb::dbNet_create $block "scan_en_spine_${name}_${stage}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next_net
      $buffer setLocation $x [expr {min($y, [$port_box yMin] - $spacing / 10)}]
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      lappend spine_nets $next_net
      set net $next_net
      incr spine_buffers
    }
    $sink connect $net
  }
  foreach net $spine_nets {
    $net setDoNotTouch 1
  }
}
puts "scan: $spine_buffers scan enable buffers towards [llength $block_sinks] blocks"

# Buffers left with no load go, back to the port
set removed 0
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq $enable_net || [lsearch -exact [$block getNets] $net] < 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  lappend old_nets [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

# The tile buffers and their nets are kept from repair, which would size
# them down wherever scan_en has slack and so slow the lane's view of it.
set buffer_master [$db findMaster $scan_en_buffer]
set groups 0
dict for {key sinks} $tiles {
  set keyed {}
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    lappend keyed [list $x $y $iterm]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  for {set first 0} {$first < [llength $keyed]} {incr first $scan_en_fanout} {
    set group [lrange $keyed $first [expr {$first + $scan_en_fanout - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${key}_$first"]
    set net [odb::dbNet_create $block "scan_en_tile_${key}_$first"]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $tile_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr groups
  }
}
puts "scan: $lockups lockup latches, $groups scan enable buffers in [dict size $tiles] tiles, $removed placement buffers removed"
global_connect
