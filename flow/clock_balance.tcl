# ===========================================================================
# clock_balance.tcl : delay on early clock groups across the hierarchy
# ===========================================================================

# A group is a set of sinks whose arrival moves together: the top's own
# registers and memories behind the core clock mux, and each lane, whose
# window is its clock pin's arrival plus the least and greatest insertion
# that the lane's view gives at the pin's transition. Delay goes only on an
# early group's feed: ahead of the leaf buffer of a lane pin, between the
# core clock mux and the top's tree root, or ahead of the mux's scan input.
# The stage runs once every tree and tx branch is built: its delays sit
# ahead of the taps of the tx branches, so that each lane's tx offset,
# measured from its own pins, is kept.

# ---------------------------------------------------------------------------
# Lane view insertion
# ---------------------------------------------------------------------------

proc balance_view_file {} {
  foreach file $::env(LIB_FILES) {
    if {[string match $::clock_balance_view [file tail $file]]} {
      return $file
    }
  }
  error "clock balance: no lane view $::clock_balance_view among the libraries"
}

# Index and rise values of a pin's min and max clock tree path tables
proc balance_view_tables {} {
  set file [balance_view_file]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set templates [dict create]
  foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set ::balance_tables [dict create]
  foreach pin $::clock_balance_view_pins {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "clock balance: $file has no pin $pin"
    }
    set stop [string first "pin(" $text [expr {$start + 4}]]
    if {$stop < 0} {
      set stop [string length $text]
    }
    set block [string range $text $start $stop]
    foreach kind {min max} {
      if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\"\\)" \
              $block -> template values]} {
        error "clock balance: $file gives no ${kind}_clock_tree_path for $pin"
      }
      dict set ::balance_tables $pin $kind [list [dict get $templates $template] [split $values ,]]
    }
  }
  puts "clock balance: insertion of [join $::clock_balance_view_pins {, }] from [file tail $file]"
}

proc balance_lookup {pin kind slew} {
  lassign [dict get $::balance_tables $pin $kind] index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

proc balance_block {} {
  return [ord::get_db_block]
}

# Global routing reads each group later than the routed layout by an amount
# of its own, which the groups' places fix from one build to the next
proc balance_offset {clock group} {
  set table [expr {$clock eq "scan_clk" ? $::clock_balance_route_shift_scan : $::clock_balance_route_shift}]
  if {![dict exists $table $group]} {
    error "clock balance: no route shift for $group of $clock"
  }
  return [dict get $table $group]
}

proc balance_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || ![string is double $value]} {
    error "clock balance: no rising arrival at [get_full_name $pin]"
  }
  return $value
}

# {early_lo early_hi late_lo late_hi} of a clock's sinks in the top and in
# each lane; in shift the lanes' sinks hang on their scan_clk pins. The
# view's least insertion is taken as early and its greatest as late, each
# turned to the other side by the ratio of the derates.
proc balance_windows {clock lane_pin {tx_groups 0}} {
  set windows [dict create]
  set top {1e9 -1e9 1e9 -1e9}
  set parts [dict create]
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match u_lane* [get_full_name $pin]]} {
      continue
    }
    set early [balance_arrival $pin min]
    set late [balance_arrival $pin max]
    lassign $top e0 e1 l0 l1
    set top [list [expr {min($e0, $early)}] [expr {max($e1, $early)}] [expr {min($l0, $late)}] [expr {max($l1, $late)}]]
    set part [balance_part [sta::sta_to_db_pin $pin]]
    if {![dict exists $parts $part]} {
      dict set parts $part {1e9 -1e9 1e9 -1e9}
    }
    lassign [dict get $parts $part] e0 e1 l0 l1
    dict set parts $part [list [expr {min($e0, $early)}] [expr {max($e1, $early)}] [expr {min($l0, $late)}] [expr {max($l1, $late)}]]
    incr count
  }
  if {$count == 0} {
    error "clock balance: $clock reaches no register of the top"
  }
  set offset [balance_offset $clock top]
  lassign $top e0 e1 l0 l1
  dict set windows top [list [expr {$e0 + $offset}] [expr {$e1 + $offset}] [expr {$l0 + $offset}] [expr {$l1 + $offset}]]
  dict for {part window} $parts {
    lassign $window e0 e1 l0 l1
    dict set parts $part [list [expr {$e0 + $offset}] [expr {$e1 + $offset}] [expr {$l0 + $offset}] [expr {$l1 + $offset}]]
  }
  set ::balance_parts $parts
  set pins [list $lane_pin]
  if {$tx_groups} {
    lappend pins $::tx_branch_pin
  }
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    set window {1e9 -1e9 1e9 -1e9}
    foreach name $pins {
      set pin [get_pins u_lane$lane/$name]
      set slew [get_property $pin slew_max]
      set inner [balance_lookup $name min $slew]
      set outer [balance_lookup $name max $slew]
      set early [balance_arrival $pin min]
      set late [balance_arrival $pin max]
      lassign $::clock_balance_view_derate early_derate late_derate
      set ratio [expr {double($late_derate) / $early_derate}]
      lassign $window e0 e1 l0 l1
      set window [list [expr {min($e0, $early + $inner)}] [expr {max($e1, $early + $outer / $ratio)}] \
                       [expr {min($l0, $late + $inner * $ratio)}] [expr {max($l1, $late + $outer)}]]
    }
    set offset [balance_offset $clock lane$lane]
    lassign $window e0 e1 l0 l1
    dict set windows lane$lane [list [expr {$e0 + $offset}] [expr {$e1 + $offset}] [expr {$l0 + $offset}] [expr {$l1 + $offset}]]
  }
  return $windows
}

# The part of the top that a sink belongs to: the clock mux whose tree
# reaches it through buffers, inverters and clock gates, with the core
# clock mux and its copies as one part
proc balance_part {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [balance_driver $net]
    if {$driver eq ""} {
      return other
    }
    set inst [$driver getInst]
    foreach pattern $::clock_balance_muxes {
      if {[string match $pattern [$inst getName]]} {
        return core
      }
    }
    foreach pattern $::clock_balance_scan_muxes {
      if {[string match $pattern [$inst getName]]} {
        return [$inst getName]
      }
    }
    set input ""
    foreach name {A CLK} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL" || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      return other
    }
    set net [$input getNet]
  }
  return other
}

# Largest spread, early against early and late against late
proc balance_skew {windows {groups {}}} {
  set e0 1e9
  set e1 -1e9
  set l0 1e9
  set l1 -1e9
  dict for {group window} $windows {
    if {[llength $groups] > 0 && [lsearch -exact $groups $group] < 0} {
      continue
    }
    lassign $window a b c d
    set e0 [expr {min($e0, $a)}]
    set e1 [expr {max($e1, $b)}]
    set l0 [expr {min($l0, $c)}]
    set l1 [expr {max($l1, $d)}]
  }
  return [list [expr {max($e1 - $e0, $l1 - $l0)}] $l0 $l1]
}

proc balance_report {title clock lane_pin {tx_groups 0}} {
  set windows [balance_windows $clock $lane_pin $tx_groups]
  set channel [open $::env(OUT)/reports/clock_balance.txt a]
  puts $channel "$title, $clock at [string toupper $::env(CORNER)]"
  puts $channel [format "  %-6s %9s %9s %9s %9s %9s" group early_lo early_hi late_lo late_hi pin_late]
  dict for {group window} $windows {
    if {$group eq "top"} {
      set pin_late "-"
    } else {
      set pin_late [format %.1f [expr {[balance_arrival [get_pins u_$group/$lane_pin] max] + [balance_offset $clock $group]}]]
    }
    puts $channel [format "  %-6s %9.1f %9.1f %9.1f %9.1f %9s" $group {*}$window $pin_late]
  }
  dict for {part window} $::balance_parts {
    puts $channel [format "  %-6s %9.1f %9.1f %9.1f %9.1f   top part %s" "" {*}$window $part]
  }
  lassign [balance_skew $windows] skew
  set pins {}
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    lappend pins [expr {[balance_arrival [get_pins u_lane$lane/$lane_pin] max] + [balance_offset $clock lane$lane]}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
  puts $channel [format "  skew %.1f ps across the hierarchy, lane pins within %.1f ps\n" $skew $spread]
  close $channel
  puts [format "clock balance: %s, %s skew %.1f ps, lane pins within %.1f ps" $title $clock $skew $spread]
  return $windows
}

# ---------------------------------------------------------------------------
# Delay
# ---------------------------------------------------------------------------

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The pin ahead of which a lane's delay goes: the input of the leaf buffer
# that drives the lane pin and, at most, the tap of the lane's tx branch,
# so that the branch moves with the pin; else the lane pin itself
proc balance_lane_feed {lane pin} {
  set iterm [[[balance_block] findInst u_lane$lane] findITerm $pin]
  set net [$iterm getNet]
  set driver [balance_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return $iterm
  }
  foreach load [$net getITerms] {
    if {$load eq $driver || $load eq $iterm || ![$load isInputSignal]} {
      continue
    }
    set name [[$load getInst] getName]
    if {$name ne [format $::tx_branch_mux $lane] && $name ne "tx_branch_shift_$lane"} {
      return $iterm
    }
  }
  return [[$driver getInst] findITerm A]
}

# One buffer ahead of a load pin, beside the cell that holds the pin
proc balance_insert {load master} {
  set block [balance_block]
  set index [incr ::balance_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_balance_$index]
  set net [odb::dbNet_create $block clock_balance_${index}_net]
  $net setSigType CLOCK
  set feed [$load getNet]
  set held [$feed isDoNotTouch]
  set cell_held [[$load getInst] isDoNotTouch]
  $feed setDoNotTouch 0
  [$load getInst] setDoNotTouch 0
  $load disconnect
  [$inst findITerm A] connect $feed
  $feed setDoNotTouch $held
  [$inst findITerm Y] connect $net
  $load connect $net
  [$load getInst] setDoNotTouch $cell_held
  lassign [[$load getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc balance_remove {inst load} {
  set feed [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  set held [$feed isDoNotTouch]
  set cell_held [[$load getInst] isDoNotTouch]
  $feed setDoNotTouch 0
  [$load getInst] setDoNotTouch 0
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $load connect $feed
  $feed setDoNotTouch $held
  [$load getInst] setDoNotTouch $cell_held
}

# A cell of the feed takes the master that brings the load's arrival
# nearest the target, for steps finer than one buffer. A leaf that drives a
# lane's core_clk pin keeps the pin's transition within
# clock_balance_pin_slew, the lane's clock condition less a margin.
proc balance_trim {inst pin target masters {slew_limit 0.0}} {
  set db [ord::get_db]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best [[$inst getMaster] getName]
  set best_gap [expr {abs($target - [balance_pin_arrival $pin])}]
  if {$slew_limit > 0.0 && [balance_pin_slew $pin] > $slew_limit} {
    set best_gap 1e9
  }
  foreach master $masters {
    $inst swapMaster [$db findMaster $master]
    set gap [expr {abs($target - [balance_pin_arrival $pin])}]
    if {$slew_limit > 0.0 && [balance_pin_slew $pin] > $slew_limit} {
      continue
    }
    if {$gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  $inst swapMaster [$db findMaster $best]
  $inst setDoNotTouch $held
  return $best_gap
}

# Windows are read on global routing, which came within 22 to 30 ps of the
# routed arrivals at every lane pin and at the top's registers, where the
# placement estimate missed the lane pins by 36 to 61 ps
proc balance_measure {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc balance_pin_arrival {pin} {
  estimate_parasitics -placement
  if {[catch {get_full_name $pin}]} {
    set pin [get_pins $pin]
  }
  return [balance_arrival $pin max]
}

# Read after balance_pin_arrival, on the same estimate
proc balance_pin_slew {pin} {
  if {[catch {get_full_name $pin}]} {
    set pin [get_pins $pin]
  }
  return [get_property $pin slew_max]
}

# Buffers go ahead of the load one at a time, each of the master that
# brings the arrival at the measured pin nearest to the target without
# passing it by more than the tolerance; then the buffers, and the leaf
# that drives a lane pin, take the size that comes nearest. The delay of
# each step is read on the placement estimate, which gives a local change
# within a picosecond of global routing.
proc balance_delay {load pin delay label {trim_load 0} {room 0.0}} {
  set start [balance_pin_arrival $pin]
  set target [expr {$start + $delay}]
  set ceiling [expr {max($target + $::clock_balance_tolerance / 2.0, $start + $room)}]
  set added {}
  set now $start
  while {[llength $added] < $::clock_balance_max_buffers && $target - $now > $::clock_balance_tolerance / 2.0} {
    set best ""
    set best_gap [expr {$target - $now + $room}]
    foreach master $::clock_balance_buffers {
      set inst [balance_insert $load $master]
      set trial [balance_pin_arrival $pin]
      balance_remove $inst $load
      set gap [expr {abs($target - $trial)}]
      if {$trial <= $ceiling && $gap < $best_gap} {
        set best $master
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      break
    }
    lappend added [balance_insert $load $best]
    set now [balance_pin_arrival $pin]
  }
  set cells [lreverse $added]
  if {$trim_load} {
    lappend cells [$load getInst]
  }
  set trims {}
  foreach inst $cells {
    if {abs($target - $now) <= $::clock_balance_tolerance / 4.0} {
      break
    }
    set leaf [expr {$inst eq [$load getInst]}]
    set masters [expr {$leaf ? $::clock_balance_trim_leaf : $::clock_balance_trim}]
    set before [[$inst getMaster] getName]
    set limit [expr {$leaf && [string match */core_clk $pin] ? $::clock_balance_pin_slew : 0.0}]
    balance_trim $inst $pin $target $masters $limit
    set now [balance_pin_arrival $pin]
    if {[[$inst getMaster] getName] ne $before} {
      lappend trims "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  foreach inst $added {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    lappend ::balance_cells $inst
  }
  set masters {}
  foreach inst $added {
    lappend masters [[$inst getMaster] getName]
  }
  set line [format "%-14s %8.1f %8.1f  %s" $label $delay [expr {$now - $start}] [join [concat $masters $trims] {, }]]
  set channel [open $::env(OUT)/reports/clock_balance.txt a]
  puts $channel "  delay $line"
  close $channel
  puts "clock balance: delay $line"
  return [expr {$now - $start}]
}

# ---------------------------------------------------------------------------
# Passes
# ---------------------------------------------------------------------------

proc balance_lane_groups {} {
  set lanes {}
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    lappend lanes lane$lane
  }
  return $lanes
}

# Delays that draw the lane pins to the latest of them and then centre the
# top's window in the lanes' without passing their latest sink; if the top
# is the late group, every lane moves instead. top_moved is a delay already
# planned for the top that this mode also sees.
proc balance_plan {clock lane_pin {top_moved 0.0}} {
  set windows [balance_windows $clock $lane_pin 1]
  set pins {}
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    lappend pins [expr {[balance_arrival [get_pins u_lane$lane/$lane_pin] max] + [balance_offset $clock lane$lane]}]
  }
  set latest [tcl::mathfunc::max {*}$pins]
  set plan [dict create]
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    set delay [expr {$latest - [lindex $pins $lane]}]
    dict set plan lane$lane $delay
    lassign [dict get $windows lane$lane] e0 e1 l0 l1
    dict set windows lane$lane [list [expr {$e0 + $delay}] [expr {$e1 + $delay}] [expr {$l0 + $delay}] [expr {$l1 + $delay}]]
  }
  lassign [balance_skew $windows [balance_lane_groups]] lane_skew lane_lo lane_hi
  set late_part 0.0
  dict for {part window} $::balance_parts {
    if {$part eq "other"} {
      continue
    }
    set moved [expr {$part eq "core" ? $top_moved : 0.0}]
    lassign $window e0 e1 top_lo top_hi
    set top_lo [expr {$top_lo + $moved}]
    set top_hi [expr {$top_hi + $moved}]
    set shift [expr {($lane_lo + $lane_hi) / 2.0 - ($top_lo + $top_hi) / 2.0}]
    dict set plan top:$part [expr {max(0.0, min($shift, $lane_hi - $top_hi))}]
    if {$shift < 0} {
      set late_part [expr {max($late_part, min(-$shift, $top_hi - $lane_hi))}]
    }
  }
  for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
    dict set plan lane$lane [expr {[dict get $plan lane$lane] + $late_part}]
  }
  return $plan
}

proc balance_report_modes {title} {
  balance_report $title core_clk core_clk 1
  set_case_analysis 1 [get_ports scan_mode]
  balance_report "$title, shift" scan_clk scan_clk 1
  set_case_analysis 0 [get_ports scan_mode]
}

# The core clock mux and the copies that placement repair made of it; the
# top's registers and memories hang on their trees alone
proc balance_top_muxes {} {
  set muxes {}
  foreach inst [[balance_block] getInsts] {
    foreach pattern $::clock_balance_muxes {
      if {[string match $pattern [$inst getName]]} {
        lappend muxes $inst
        break
      }
    }
  }
  if {[llength $muxes] == 0} {
    error "clock balance: no core clock mux among $::clock_balance_muxes"
  }
  return $muxes
}

proc balance_tree_root {mux} {
  set roots {}
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots $iterm
    }
  }
  if {[llength $roots] != 1} {
    error "clock balance: [$mux getName] drives [llength $roots] pins, not one tree root"
  }
  return [lindex $roots 0]
}

# Functional delays go ahead of each lane's core_clk leaf and between the
# core clock mux and the root of the top's tree, and likewise at each copy
# of the mux, which carries shift too.
# Shift delays go ahead of each lane's scan_clk leaf and of the mux's scan
# input, where no functional arrival moves.
# A later round mends only what is off by more than the tolerance times
# its number, since a step of a few ps reads differently on each route
proc balance_round {round} {
  set muxes [balance_top_muxes]

  balance_measure
  set functional [balance_plan core_clk core_clk]
  set_case_analysis 1 [get_ports scan_mode]
  set shift [balance_plan scan_clk scan_clk [dict get $functional top:core]]
  set_case_analysis 0 [get_ports scan_mode]

  set channel [open $::env(OUT)/reports/clock_balance.txt a]
  puts $channel "round $round, delays in ps: planned, made"
  close $channel
  dict for {group delay} $functional {
    if {$delay <= $::clock_balance_tolerance * $round} {
      continue
    }
    if {$group eq "top:core"} {
      foreach mux $muxes {
        set root [balance_tree_root $mux]
        balance_delay $root [[$root getInst] getName]/[[$root getMTerm] getName] $delay "top [$mux getName]"
      }
    } elseif {[string match top:* $group]} {
      error "clock balance: core_clk reaches a part $group of the top that no delay serves"
    } else {
      set lane [string range $group 4 end]
      balance_delay [balance_lane_feed $lane core_clk] u_$group/core_clk $delay "$group core_clk" 1
    }
  }
  set_case_analysis 1 [get_ports scan_mode]
  dict for {group delay} $shift {
    if {$delay <= $::clock_balance_tolerance * $round} {
      continue
    }
    if {[string match top:* $group]} {
      set part [string range $group 4 end]
      set targets [expr {$part eq "core" ? $muxes : [list [[balance_block] findInst $part]]}]
      foreach mux $targets {
        set scan_input [$mux findITerm $::clock_balance_scan_pin]
        balance_delay $scan_input [$mux getName]/$::clock_balance_scan_pin $delay "top [$mux getName] scan"
      }
    } else {
      set lane [string range $group 4 end]
      balance_delay [balance_lane_feed $lane scan_clk] u_$group/scan_clk $delay "$group scan_clk" 1
    }
  }
  set_case_analysis 0 [get_ports scan_mode]
}

# A lane core_clk pin whose leaf gives too slow an edge gets the leaf master
# nearest in arrival that keeps the pin within clock_balance_pin_slew. The
# scan_clk pins are listed only, since shift has no such condition.
proc balance_pin_slews {} {
  set channel [open $::env(OUT)/reports/clock_balance.txt a]
  puts $channel "lane pin transitions on the placement estimate, limit $::clock_balance_pin_slew ps"
  foreach {name mode} {core_clk 0 scan_clk 1} {
    set_case_analysis $mode [get_ports scan_mode]
    for {set lane 0} {$lane < $::tx_branch_lanes} {incr lane} {
      set pin u_lane$lane/$name
      set feed [balance_lane_feed $lane $name]
      set now [balance_pin_arrival $pin]
      set before [balance_pin_slew $pin]
      set line [format "  %-18s %6.1f ps" $pin $before]
      if {$name eq "core_clk" && $before > $::clock_balance_pin_slew
          && [$feed getMTerm] ne "" && [[$feed getMTerm] getName] eq "A"} {
        set leaf [$feed getInst]
        balance_trim $leaf $pin $now $::clock_balance_trim_leaf $::clock_balance_pin_slew
        set line [format "%s -> %6.1f ps, %s %s, arrival %+.1f ps" $line [balance_pin_slew $pin] \
                    [$leaf getName] [[$leaf getMaster] getName] [expr {[balance_pin_arrival $pin] - $now}]]
      }
      puts $channel $line
    }
  }
  set_case_analysis 0 [get_ports scan_mode]
  puts $channel ""
  close $channel
}

proc balance_all {} {
  balance_view_tables
  balance_measure
  balance_report_modes "before"
  for {set round 1} {$round <= $::clock_balance_rounds} {incr round} {
    balance_round $round
    balance_measure
    balance_report_modes "after round $round"
  }
  balance_pin_slews
  estimate_parasitics -placement
  puts "clock balance: [llength $::balance_cells] delay buffers"
}

# ---------------------------------------------------------------------------
# Leaves of a partition
# ---------------------------------------------------------------------------

# Inside a lane, and among the top's own registers, the registers of a few
# leaves come out well ahead of the rest (the leaves beside the lane's tx
# port strip, or next to the top's core clock mux). Every leaf whose
# earliest sink lies more than clock_leaf_span before the latest sink of
# the clock gets delay ahead of its buffer, at most up to that latest sink.
# The clock muxes carry both modes, so shift moves with it. At the top the
# lanes' clock pins are not among the sinks.
proc balance_leaf_windows {clock} {
  set leaves [dict create]
  set latest -1e9
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match u_lane* [get_full_name $pin]]} {
      continue
    }
    set late [balance_arrival $pin max]
    set latest [expr {max($latest, $late)}]
    set iterm [sta::sta_to_db_pin $pin]
    set driver [balance_driver [$iterm getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf [[$driver getInst] getName]
    if {![dict exists $leaves $leaf] || $late < [lindex [dict get $leaves $leaf] 0]} {
      set high [expr {[dict exists $leaves $leaf] ? [lindex [dict get $leaves $leaf] 1] : $late}]
      dict set leaves $leaf [list $late [expr {max($high, $late)}] $pin]
    } else {
      lassign [dict get $leaves $leaf] low high first
      dict set leaves $leaf [list $low [expr {max($high, $late)}] $first]
    }
  }
  return [list $latest $leaves]
}

proc balance_leaves {clock} {
  set channel [open $::env(OUT)/reports/clock_balance.txt a]
  balance_measure
  lassign [balance_leaf_windows $clock] latest leaves
  set floor [expr {$latest - $::clock_leaf_span}]
  set lowest 1e9
  dict for {leaf window} $leaves {
    set lowest [expr {min($lowest, [lindex $window 0])}]
  }
  puts $channel [format "leaves of %s at SS: sinks %.1f to %.1f ps, floor %.1f ps" $clock $lowest $latest $floor]
  close $channel
  set block [balance_block]
  dict for {leaf window} $leaves {
    lassign $window low high first
    set delay [expr {min($floor - $low, $latest - $high)}]
    if {$delay > $::clock_balance_tolerance} {
      set inst [$block findInst $leaf]
      balance_delay [$inst findITerm A] $first $delay $leaf 0 [expr {$latest - $high}]
    }
  }
  balance_measure
  lassign [balance_leaf_windows $clock] latest leaves
  set lowest 1e9
  dict for {leaf window} $leaves {
    set lowest [expr {min($lowest, [lindex $window 0])}]
  }
  set channel [open $::env(OUT)/reports/clock_balance.txt a]
  puts $channel [format "after: sinks %.1f to %.1f ps, %d delay buffers" $lowest $latest [llength $::balance_cells]]
  close $channel
  puts [format "clock balance: %s sinks %.1f to %.1f ps after %d delay buffers" $clock $lowest $latest [llength $::balance_cells]]
  estimate_parasitics -placement
}

set balance_count 0
set balance_cells {}
file delete $::env(OUT)/reports/clock_balance.txt
