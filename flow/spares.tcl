# ===========================================================================
# spares.tcl : spare cell groups for metal-only changes
# ===========================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Ungated leaves of the core clock
# ---------------------------------------------------------------------------

# A flop sits on an ungated leaf of the core clock when its clock pin
# reaches spare_clock_source through buffers and inverters alone
proc on_ungated_core_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set driver_inst [$driver getInst]
    if {[$driver_inst getName] eq $::spare_clock_source} {
      return 1
    }
    if {![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]} {
      return 0
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return 0
}

# ---------------------------------------------------------------------------
# Keep-out boxes
# ---------------------------------------------------------------------------

# The box covers the cells that spare_keepout_cells matches, the ports that
# spare_keepout_ports matches and the cells that drive those ports through
# buffers, grown by spare_keepout_margin
proc port_driver {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set keepout {}
set margin [expr {int($spare_keepout_margin * $dbu)}]
if {[llength $spare_keepout_cells] > 0 || [llength $spare_keepout_ports] > 0} {
  set x0 [expr {1 << 40}]
  set y0 [expr {1 << 40}]
  set x1 [expr {-(1 << 40)}]
  set y1 [expr {-(1 << 40)}]
  set found 0
  foreach inst [$block getInsts] {
    foreach pattern $spare_keepout_cells {
      if {[string match $pattern [$inst getName]] || [string match $pattern [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        incr found
        break
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pattern $spare_keepout_ports {
      if {[regexp $pattern [$bterm getName]]} {
        set boxes [list [$bterm getBBox]]
        set driver [port_driver $bterm]
        if {$driver ne ""} {
          lappend boxes [$driver getBBox]
        }
        foreach box $boxes {
          set x0 [expr {min($x0, [$box xMin])}]
          set y0 [expr {min($y0, [$box yMin])}]
          set x1 [expr {max($x1, [$box xMax])}]
          set y1 [expr {max($y1, [$box yMax])}]
        }
        incr found
        break
      }
    }
  }
  if {$found == 0} {
    error "spares: the keep-out patterns match nothing"
  }
  set keepout [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  puts [format "spares: keep-out box %.2f %.2f %.2f %.2f um around %d objects" \
    [expr {double([lindex $keepout 0]) / $dbu}] [expr {double([lindex $keepout 1]) / $dbu}] \
    [expr {double([lindex $keepout 2]) / $dbu}] [expr {double([lindex $keepout 3]) / $dbu}] $found]
}

proc outside_keepout {inst} {
  if {[llength $::keepout] == 0} {
    return 1
  }
  lassign [center $inst] x y
  lassign $::keepout x0 y0 x1 y1
  return [expr {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1}]
}

# ---------------------------------------------------------------------------
# Anchors
# ---------------------------------------------------------------------------

# The candidates are split by location into equal counts, in bands of rows
# taken west to east, and each group goes to the middle cell of its share:
# groups then follow the logic's density.
proc anchors {candidates count} {
  if {$count == 0} {
    return {}
  }
  if {[llength $candidates] < $count} {
    error "spares: [llength $candidates] candidate places for $count groups"
  }
  set band [expr {int($::spare_band * $::dbu)}]
  set keyed {}
  foreach inst $candidates {
    lassign [center $inst] x y
    lappend keyed [list [expr {$x / $band}] $y $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set result {}
  set total [llength $keyed]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set last [expr {($group + 1) * $total / $count - 1}]
    lappend result [lindex $keyed [expr {($first + $last) / 2}] 2]
  }
  return $result
}

set placed {}
set core_candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
    continue
  }
  if {![outside_keepout $inst]} {
    continue
  }
  lappend placed $inst
  if {[regexp {^SDF} [$master getName]] && [llength $spare_core_cells] > 0} {
    foreach pattern $spare_core_cells {
      if {[string match $pattern [$inst getName]] && [on_ungated_core_clock $inst]} {
        lappend core_candidates $inst
        break
      }
    }
  }
}
puts "spares: [llength $core_candidates] control core flops on ungated core clock leaves"

set groups {}
set index 0
foreach anchor [anchors $core_candidates $spare_core_groups] {
  lappend groups [list "c$index" $anchor]
  incr index
}
set index 0
foreach anchor [anchors $placed $spare_spread_groups] {
  lappend groups [list "s$index" $anchor]
  incr index
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Groups of the control core take spare_core_mix where it is set, and the
# others spare_mix. Inputs of the masters in spare_tie_high_masters take the
# tie-high net and every other input the tie-low net. Gates are kept from
# repair; flops stay free, since the tree builder stops on a flop that it
# may not touch.
set report [open $::env(OUT)/reports/spares.txt w]
puts $report [format "%-6s %-34s %9s %9s" group anchor x_um y_um]
set spare_count 0
foreach item $groups {
  lassign $item group anchor
  lassign [center $anchor] x y
  puts $report [format "%-6s %-34s %9.2f %9.2f" $group [$anchor getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set ties {}
  foreach {kind master_name} [list low $spare_tie_low high $spare_tie_high] {
    set tie [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_tie_$kind"]
    set net [odb::dbNet_create $block "spare_${group}_tie_${kind}_net"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    dict set ties $kind $net
  }

  set mix $spare_mix
  if {[string match c* $group] && [info exists spare_core_mix]} {
    set mix $spare_core_mix
  }
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      error "spares: no master $master_name"
    }
    regexp {^([A-Za-z0-9]+)_} $master_name -> kind
    set kind [string tolower $kind]
    set tie [dict get $ties low]
    if {[lsearch -exact $spare_tie_high_masters $master_name] >= 0} {
      set tie [dict get $ties high]
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$k"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![regexp {^SDF} $master_name]} {
        $inst setDoNotTouch 1
      }
      incr spare_count
    }
  }
  dict for {kind net} $ties {
    $net setDoNotTouch 1
  }
}
close $report
puts "spares: [llength $groups] groups ($spare_core_groups in the control core), $spare_count cells and [expr {2 * [llength $groups]}] tie cells"
global_connect
