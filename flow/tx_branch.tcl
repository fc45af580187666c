# ===========================================================================
# tx_branch.tcl : each lane's tx clock branch in the top
# ===========================================================================

# Each lane's tx group has a clock pin of its own, core_clk_tx. Its branch
# leaves the leaf that drives the lane's core_clk pin, passes the lane's tx
# clock mux (scan_clk in shift, from the leaf of the lane's scan_clk pin
# through a delay of its own), runs down the channel east of the lane and
# reaches the pin from a buffer in the south strip under it. The buffers on
# the way are added while the pin's arrival lags the lane's core_clk pin by
# less than the lane's planned offset at SS. Sourced by cts_top.tcl in
# steps: tx_branch_hold before the trees, tx_branch_feed after the
# functional trees, tx_branch_scan_feed after the scan_clk tree, and
# tx_branch_build last.

proc tx_branch_block {} {
  return [ord::get_db_block]
}

proc tx_branch_mux {lane} {
  set inst [[tx_branch_block] findInst [format $::tx_branch_mux $lane]]
  if {$inst eq "NULL"} {
    error "tx branch: no clock mux [format $::tx_branch_mux $lane]"
  }
  return $inst
}

proc tx_branch_lane {lane} {
  set inst [[tx_branch_block] findInst "u_lane$lane"]
  if {$inst eq "NULL"} {
    error "tx branch: no lane u_lane$lane"
  }
  return $inst
}

proc tx_branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Mean of the early and late arrival of a clock's rising edge at a pin
proc tx_branch_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 [get_pins $pin] }
  set number {(-?[0-9.]+|---):(-?[0-9.]+|---)}
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r $number f $number" $line -> early late]} {
      if {$early eq "---"} {
        break
      }
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "tx branch: no rising arrival of $clock at $pin"
}

# The tx mux's inputs are taken off their nets while the trees are built
proc tx_branch_hold {} {
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    set mux [tx_branch_mux $lane]
    [$mux findITerm $::tx_branch_func_pin] disconnect
    [$mux findITerm $::tx_branch_scan_pin] disconnect
  }
  puts "tx branch: $::tx_branch_lanes clock muxes held out of the trees"
}

# The functional input joins the net that drives the lane's core_clk pin,
# and the mux stands beside that net's leaf buffer, so that the lane pin's
# own wire and edge stay as the tree built them. The mux's select inverter
# goes with it, since placement left it up to 110 um away, and its INVx1
# then gave the select pin a 357 ps edge against the 320 ps limit.
proc tx_branch_feed {} {
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    set mux [tx_branch_mux $lane]
    set lane_inst [tx_branch_lane $lane]
    set clock_pin [$lane_inst findITerm core_clk]
    set leaf_net [$clock_pin getNet]
    [$mux findITerm $::tx_branch_func_pin] connect $leaf_net
    lassign [[tx_branch_driver $leaf_net] getLocation] x y
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    set select [tx_branch_driver [[$mux findITerm $::tx_branch_select_pin] getNet]]
    if {$select eq ""} {
      error "tx branch: no driver of [$mux getName]/$::tx_branch_select_pin"
    }
    $select setLocation $x $y
    $select setPlacementStatus PLACED
    puts "tx branch: lane $lane mux on [$leaf_net getName], driven by [[tx_branch_driver $leaf_net] getName]"
  }
}

# The scan input joins the net that drives the lane's scan_clk pin through
# a buffer of its own, which is in the branch only in shift
proc tx_branch_scan_feed {} {
  set block [tx_branch_block]
  set db [ord::get_db]
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    set mux [tx_branch_mux $lane]
    set scan_net [[[tx_branch_lane $lane] findITerm scan_clk] getNet]
    set delay [odb::dbInst_create $block [$db findMaster $::tx_branch_shift_buffer] tx_branch_shift_$lane]
    set delay_net [odb::dbNet_create $block tx_branch_shift_net_$lane]
    $delay_net setSigType CLOCK
    # The scan_clk tree is held as built; its leaf takes one more load
    set held [$scan_net isDoNotTouch]
    $scan_net setDoNotTouch 0
    [$delay findITerm A] connect $scan_net
    $scan_net setDoNotTouch $held
    [$delay findITerm Y] connect $delay_net
    [$mux findITerm $::tx_branch_scan_pin] connect $delay_net
    # Beside the leaf, so that the lane's scan_clk pin keeps the edge that
    # the tree balanced
    lassign [[tx_branch_driver $scan_net] getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend ::tx_branch_cells $delay
    lappend ::tx_branch_nets $delay_net
  }
}

# Points on the way from the mux to the south strip under the pin
proc tx_branch_path {lane} {
  set dbu [[tx_branch_block] getDefUnits]
  set lane_inst [tx_branch_lane $lane]
  set box [$lane_inst getBBox]
  lassign [[tx_branch_mux $lane] getLocation] x0 y0
  lassign [[$lane_inst findITerm $::tx_branch_pin] getAvgXY] found pin_x pin_y
  set channel_x [expr {[$box xMax] + int($::tx_branch_channel_offset * $dbu)}]
  set strip_y [expr {int($::tx_branch_strip_y * $dbu)}]
  return [list [list $x0 $y0] [list $channel_x $y0] [list $channel_x $strip_y] [list $pin_x $strip_y]]
}

# Place count buffers evenly along the path, the last at its end
proc tx_branch_spread {buffers points} {
  set lengths {}
  set total 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set count [llength $buffers]
  set index 0
  foreach buffer $buffers {
    set at [expr {$count > 1 ? $total * $index / ($count - 1) : $total}]
    incr index
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] length $lengths {
      if {$at <= $length || $length == [lindex $lengths end]} {
        set share [expr {$length > 0 ? min(1.0, $at / $length) : 0.0}]
        set x [expr {int([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}]
        set y [expr {int([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]
        break
      }
      set at [expr {$at - $length}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc tx_branch_offset {lane} {
  set lane_inst "u_lane$lane"
  return [expr {[tx_branch_arrival $lane_inst/$::tx_branch_pin core_clk]
                - [tx_branch_arrival $lane_inst/core_clk core_clk]}]
}

# Chain of count buffers of one master after the mux, the first beside the
# mux and the last in the south strip under the pin
proc tx_branch_chain {lane master count} {
  set block [tx_branch_block]
  set mux [tx_branch_mux $lane]
  set pin_net [[[tx_branch_lane $lane] findITerm $::tx_branch_pin] getNet]
  foreach inst [dict get $::tx_branch_chains $lane] {
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set mux_out [$mux findITerm $::tx_branch_out_pin]
  $mux_out disconnect
  set buffers {}
  set upstream ""
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master tx_branch_${lane}_$index]
    set net [odb::dbNet_create $block tx_branch_${lane}_${index}_net]
    $net setSigType CLOCK
    if {$index == 0} {
      $mux_out connect $net
    } else {
      [[lindex $buffers end] findITerm Y] connect $net
    }
    [$buffer findITerm A] connect $net
    lappend buffers $buffer
  }
  [[lindex $buffers end] findITerm Y] connect $pin_net
  dict set ::tx_branch_chains $lane $buffers
  tx_branch_spread $buffers [tx_branch_path $lane]
  estimate_parasitics -placement
  return [tx_branch_offset $lane]
}

# For each buffer master, from the strongest, the count grows until the
# offset at SS is reached; the count and master nearest the target stand,
# and the first buffer then takes the size that comes nearest to it
proc tx_branch_build {} {
  set block [tx_branch_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set report [open $::env(OUT)/reports/tx_branch.txt w]
  puts $report [format "%-5s %-8s %-8s %-10s %-10s %s" lane length buffers offset_ps target_ps masters]
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    dict set ::tx_branch_chains $lane {}
    set points [tx_branch_path $lane]
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set length [expr {double($length) / $dbu}]
    set target [expr {$::tx_branch_target + $::tx_branch_route_shift}]
    set best {}
    set best_gap 1e30
    foreach {name spacing} $::tx_branch_buffers {
      set master [$db findMaster $name]
      for {set count [expr {max(2, int(ceil($length / $spacing)) + 1)}]} {$count <= $::tx_branch_max_buffers} {incr count} {
        set offset [tx_branch_chain $lane $master $count]
        if {abs($offset - $target) < $best_gap} {
          set best [list $name $count]
          set best_gap [expr {abs($offset - $target)}]
        }
        if {$offset >= $target} {
          break
        }
      }
    }
    lassign $best name count
    set offset [tx_branch_chain $lane [$db findMaster $name] $count]
    set first [lindex [dict get $::tx_branch_chains $lane] 0]
    set best_first $name
    set best_gap [expr {abs($offset - $target)}]
    foreach choice $::tx_branch_first_choices {
      $first swapMaster [$db findMaster $choice]
      estimate_parasitics -placement
      set trial [tx_branch_offset $lane]
      if {abs($trial - $target) < $best_gap} {
        set best_first $choice
        set best_gap [expr {abs($trial - $target)}]
      }
    }
    $first swapMaster [$db findMaster $best_first]
    estimate_parasitics -placement
    set offset [tx_branch_offset $lane]
    foreach inst [dict get $::tx_branch_chains $lane] {
      lappend ::tx_branch_cells $inst
      lappend ::tx_branch_nets [[$inst findITerm Y] getNet]
    }
    lappend ::tx_branch_nets [[$first findITerm A] getNet]
    puts [format "tx branch: lane %d, %.1f um, %d x %s (first %s), offset %.1f ps for %.1f" \
      $lane $length $count $name $best_first $offset $target]
    puts $report [format "%-5d %-8.1f %-8d %-10.1f %-10.1f %s, first %s" \
      $lane $length $count $offset $target $name $best_first]
  }
  close $report
}

# Every cell and net of the branches is held from later repair
proc tx_branch_keep {} {
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    lappend ::tx_branch_cells [tx_branch_mux $lane]
  }
  foreach inst $::tx_branch_cells {
    $inst setDoNotTouch 1
  }
  foreach net $::tx_branch_nets {
    $net setDoNotTouch 1
  }
  puts "tx branch: [llength $::tx_branch_cells] cells and [llength $::tx_branch_nets] nets held"
}

# In shift the pin should lag the lane's scan_clk pin by the shift offset:
# the delay ahead of the mux's scan input takes the size that comes nearest
proc tx_branch_shift_tune {} {
  set db [ord::get_db]
  set_case_analysis 1 [get_ports scan_mode]
  set report [open $::env(OUT)/reports/tx_branch.txt a]
  puts $report [format "%-5s %-10s %-10s %s" lane shift_ps target_ps delay]
  set target [expr {$::tx_branch_shift_target + $::tx_branch_shift_route_shift}]
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    set delay [[tx_branch_block] findInst tx_branch_shift_$lane]
    set best ""
    set best_gap 1e30
    foreach name $::tx_branch_shift_choices {
      $delay swapMaster [$db findMaster $name]
      estimate_parasitics -placement
      set offset [expr {[tx_branch_arrival u_lane$lane/$::tx_branch_pin scan_clk]
                        - [tx_branch_arrival u_lane$lane/scan_clk scan_clk]}]
      if {abs($offset - $target) < $best_gap} {
        set best $name
        set best_gap [expr {abs($offset - $target)}]
        set best_offset $offset
      }
    }
    $delay swapMaster [$db findMaster $best]
    puts [format "tx branch: lane %d, shift offset %.1f ps for %.1f with %s" $lane $best_offset $target $best]
    puts $report [format "%-5d %-10.1f %-10.1f %s" $lane $best_offset $target $best]
  }
  # A lane whose scan_clk pin the tree reaches early launches its tx data in
  # shift ahead of the other lanes, against one shift reference for the
  # whole die. Its branch is slowed until it is no more than
  # tx_branch_shift_align behind the median arrival of the tx launch clock
  # pins, so that it stays near its own lane's other sinks.
  set arrivals {}
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    lappend arrivals [tx_branch_arrival u_lane$lane/$::tx_branch_pin scan_clk]
  }
  set median [lindex [lsort -real $arrivals] [expr {$::tx_branch_lanes / 2}]]
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    set target [expr {$median - $::tx_branch_shift_align}]
    if {[lindex $arrivals $lane] >= $target} {
      continue
    }
    set delay [[tx_branch_block] findInst tx_branch_shift_$lane]
    set best [[$delay getMaster] getName]
    set best_gap [expr {$target - [lindex $arrivals $lane]}]
    foreach name $::tx_branch_shift_slow_choices {
      $delay swapMaster [$db findMaster $name]
      estimate_parasitics -placement
      set gap [expr {abs($target - [tx_branch_arrival u_lane$lane/$::tx_branch_pin scan_clk])}]
      if {$gap < $best_gap} {
        set best $name
        set best_gap $gap
      }
    }
    $delay swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    set offset [expr {[tx_branch_arrival u_lane$lane/$::tx_branch_pin scan_clk]
                      - [tx_branch_arrival u_lane$lane/scan_clk scan_clk]}]
    puts [format "tx branch: lane %d, %.1f ps before the median in shift, offset %.1f ps with %s" \
      $lane [expr {$median - [lindex $arrivals $lane]}] $offset $best]
    puts $report [format "%-5d %-10.1f aligned to %.1f ps, the median less %.1f, with %s" $lane $offset $target $::tx_branch_shift_align $best]
  }
  close $report
  set_case_analysis 0 [get_ports scan_mode]
  estimate_parasitics -placement
}

set tx_branch_cells {}
set tx_branch_nets {}
set tx_branch_chains [dict create]
