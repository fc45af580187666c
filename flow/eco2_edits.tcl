# ===========================================================================
# eco2_edits.tcl : wiring edits of ECO 2 on the routed base top
# ===========================================================================

# Names with a hierarchy separator keep their brackets escaped in the database
proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $pin on $name"
  }
  return $iterm
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

# Spare gates, tie nets and the scan enable tree are held against repair:
# each is let go only while a pin joins or leaves it
proc eco_detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  set held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  $inst setDoNotTouch $held_inst
  dict set ::eco_touched [$net getName] 1
}

proc eco_attach {iterm net} {
  eco_detach $iterm
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  set held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $held_inst
  dict set ::eco_touched [$net getName] 1
}

# ---------------------------------------------------------------------------
# Resolved edits
# ---------------------------------------------------------------------------

# One edit a line: "net NAME", "connect INSTANCE PIN NET" or
# "disconnect INSTANCE PIN", with names in braces
set eco_touched [dict create]
set eco_lines {}

proc eco_apply {line} {
  set block [ord::get_db_block]
  switch [lindex $line 0] {
    net {
      if {[$block findNet [lindex $line 1]] eq "NULL"} {
        odb::dbNet_create $block [lindex $line 1]
      }
      dict set ::eco_touched [lindex $line 1] 1
    }
    connect {
      eco_attach [eco_iterm [lindex $line 1] [lindex $line 2]] [eco_find_net [lindex $line 3]]
    }
    disconnect {
      eco_detach [eco_iterm [lindex $line 1] [lindex $line 2]]
    }
    default {
      error "eco2: unread resolved edit: $line"
    }
  }
  lappend ::eco_lines $line
}

proc eco_replay {path} {
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[string trim $line] ne ""} {
      eco_apply $line
    }
  }
  close $stream
}

proc eco_write {path} {
  set stream [open $path w]
  foreach line $::eco_lines {
    puts $stream $line
  }
  close $stream
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input is on its group's tie nets
proc eco_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_[cs][0-9]+_tie_(low|high)_net$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The free spare of a master nearest to a point
proc eco_nearest_spare {master x y {skip {}}} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[lsearch -exact $skip $name] >= 0 || ![eco_spare_free $inst]} {
      continue
    }
    lassign [eco_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2: no free spare $master"
  }
  return $best
}

# ---------------------------------------------------------------------------
# Hold of the new paths
# ---------------------------------------------------------------------------

# Each endpoint pin whose worst hold slack at the fast corner lies below the
# margin gets a spare hold buffer ahead of it, nearest to its cell, until it
# meets the margin or the limit of buffers is reached
proc eco_hold_slack {pin_name} {
  set pin [get_pins $pin_name]
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return [expr {$slack * 1.0}]
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_mend_hold {endpoints margin limit master report} {
  set added 0
  foreach iterm $endpoints {
    set name [eco_pin_name $iterm]
    for {set round 0} {$round < $limit} {incr round} {
      estimate_parasitics -placement
      set slack [eco_hold_slack $name]
      puts $report [format "%-48s round %d hold %8.1f ps" $name $round $slack]
      if {$slack >= $margin} {
        break
      }
      lassign [eco_center [$iterm getInst]] x y
      set buffer [eco_nearest_spare $master $x $y]
      set source [[$iterm getNet] getName]
      set net "eco2_hold_[incr ::eco_hold_count]"
      eco_apply [list net $net]
      eco_apply [list connect [$buffer getName] A $source]
      eco_apply [list connect [$buffer getName] Y $net]
      eco_apply [list connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net]
      incr added
    }
    if {$slack < $margin} {
      puts $report "$name: hold $slack ps after $limit spare buffers"
    }
  }
  return $added
}
set eco_hold_count 0

# ---------------------------------------------------------------------------
# Tap points and fanout
# ---------------------------------------------------------------------------

# The nets that carry the same value as a net, back through buffers and
# inverter pairs to the first other driver, latest first
proc eco_equal_nets {net} {
  set result [list $net]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set first [[$driver findITerm A] getNet]
      set before ""
      foreach iterm [$first getITerms] {
        if {[$iterm isOutputSignal]} {
          set before [$iterm getInst]
        }
      }
      if {$before eq "" || ![regexp {^INV} [[$before getMaster] getName]]} {
        break
      }
      set net [[$before findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
    lappend result $net
  }
  return $result
}

# Each input of a used spare that reads a buffered net moves to an earlier
# net of the same value while that wins setup at the pin, costs no other
# path below the worst, and leaves the pin's hold slack above the margin.
# The move is a later connect of the same pin, which the replay applies in
# order.
proc eco_setup_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return [expr {$slack * 1.0}]
}

proc eco_spare_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}

proc eco_retap {pins margin report} {
  set moved 0
  foreach iterm $pins {
    set name [eco_pin_name $iterm]
    set nets [eco_equal_nets [$iterm getNet]]
    set best [lindex $nets 0]
    estimate_parasitics -placement
    set best_setup [eco_setup_slack $name]
    set worst [worst_slack -max]
    foreach net [lrange $nets 1 end] {
      # A net of the base takes few spare loads, so a tap never undoes
      # the fanout buffers or overloads a driver sized for the base
      if {![string match eco2_* [$net getName]] && [eco_spare_loads $net] >= $::eco_base_loads} {
        break
      }
      eco_attach $iterm $net
      estimate_parasitics -placement
      set hold [eco_hold_slack $name]
      set setup [eco_setup_slack $name]
      set new_worst [worst_slack -max]
      if {$hold < $margin || $setup < $best_setup + 1.0 || $new_worst < min($worst, $setup) - 0.5} {
        puts $report [format "%-48s tap %s: setup %.1f ps against %.1f, hold %.1f, worst %.1f" \
          $name [$net getName] $setup $best_setup $hold $new_worst]
        break
      }
      set best $net
      set best_setup $setup
    }
    eco_attach $iterm $best
    if {$best ne [lindex $nets 0]} {
      puts $report [format "%-48s tap %s, %d nets earlier, setup %.1f ps" $name [$best getName] \
        [lsearch -exact $nets $best] $best_setup]
      lappend ::eco_lines [list connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName]]
      incr moved
    }
  }
  return $moved
}

# A net that drives more than `least` of the pins in question has them split
# by location into shares of at most `limit`, each behind a spare buffer at
# the middle of its share. On a new net every load is in question, and on a
# net of the base only the spare cells that the ECO hung on it.
proc eco_split_fanout {nets limit master report {spare_loads 0} {least ""}} {
  if {$least eq ""} {
    set least $limit
  }
  set added 0
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {!$spare_loads || [string match spare_* [[$iterm getInst] getName]]} {
        lassign [eco_center [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $least} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set shares [expr {([llength $loads] + $limit - 1) / $limit}]
    for {set share 0} {$share < $shares} {incr share} {
      set first [expr {$share * [llength $loads] / $shares}]
      set last [expr {($share + 1) * [llength $loads] / $shares - 1}]
      set members [lrange $loads $first $last]
      set sum_x 0
      set sum_y 0
      foreach item $members {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set buffer [eco_nearest_spare $master [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      set split "eco2_fanout_[incr ::eco_fanout_count]"
      eco_apply [list net $split]
      eco_apply [list connect [$buffer getName] A [$net getName]]
      eco_apply [list connect [$buffer getName] Y $split]
      foreach item $members {
        set iterm [lindex $item 2]
        eco_apply [list connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $split]
      }
      puts $report "[$net getName]: [llength $members] of [llength $loads] loads behind [$buffer getName]"
      incr added
    }
  }
  return $added
}
set eco_fanout_count 0

# ---------------------------------------------------------------------------
# Exchange of spares by timing
# ---------------------------------------------------------------------------

# The nets on a cell's signal pins, by pin, with "" for an open pin
proc eco_pin_nets {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend result [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $result
}

# A spare takes over the nets of another, with tie nets of its own group
proc eco_give {inst pin_nets} {
  set block [ord::get_db_block]
  regexp {^spare_([cs][0-9]+)_} [$inst getName] -> group
  foreach {pin net} $pin_nets {
    if {$net eq ""} {
      eco_apply [list disconnect [$inst getName] $pin]
      continue
    }
    if {[regsub {^spare_[cs][0-9]+_tie_} $net "spare_${group}_tie_" own] && [$block findNet $own] ne "NULL"} {
      set net $own
    }
    eco_apply [list connect [$inst getName] $pin $net]
  }
}

proc eco_swap {first second} {
  set first_nets [eco_pin_nets $first]
  eco_give $first [eco_pin_nets $second]
  eco_give $second $first_nets
}

# The base's nets that the change leaves alone, cut from the base's own
# extraction, so that a trial reads their routed wires rather than the
# placement estimate. Tie nets of the spare groups stay out, since an
# exchange moves pins on and off them.
proc eco_untouched_spef {source path} {
  set input [open $source]
  set output [open $path w]
  set touched [dict create]
  foreach name [dict keys $::eco_touched] {
    dict set touched [string map {\\ {}} $name] 1
  }
  set names [dict create]
  set header 1
  set keep 1
  set kept 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set header 0
      set id [lindex $line 1]
      set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
      set name [string map {\\ {}} $name]
      set keep [expr {![dict exists $touched $name] && ![string match spare_* $name]}]
      incr kept $keep
    } elseif {$header && [regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
      dict set names $id $name
    }
    if {$keep} {
      puts $output $line
    }
    if {!$header && $line eq "*END"} {
      set keep 1
    }
  }
  close $input
  close $output
  return $kept
}

proc eco_estimate {} {
  estimate_parasitics -placement
  if {$::eco_swap_spef ne ""} {
    read_spef $::eco_swap_spef
  }
}
set eco_swap_spef ""

# Worst setup slack at the outputs of the spare gates in use, and the
# gates within half a picosecond of it
proc eco_worst_gates {gates} {
  eco_estimate
  set slacks {}
  foreach inst $gates {
    if {![eco_spare_free $inst]} {
      lappend slacks [list [eco_setup_slack "[$inst getName]/Y"] $inst]
    }
  }
  set slacks [lsort -real -index 0 $slacks]
  set worst [lindex $slacks 0 0]
  set critical {}
  foreach item $slacks {
    if {[lindex $item 0] < $worst + 0.5} {
      lappend critical [lindex $item 1]
    }
  }
  return [list $worst $critical]
}

# Spares of a gate's master whose place is nearer to the cells it joins
# than its own, nearest first
proc eco_swap_candidates {inst gates count} {
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [regexp {_tie_(low|high)_net$} [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        lappend ends [eco_center [$other getInst]]
      }
    }
  }
  set master [$inst getMaster]
  set ranked {}
  foreach candidate $gates {
    if {[$candidate getMaster] ne $master} {
      continue
    }
    lassign [eco_center $candidate] x y
    set cost 0
    foreach end $ends {
      set cost [expr {$cost + abs($x - [lindex $end 0]) + abs($y - [lindex $end 1])}]
    }
    lappend ranked [list $cost $candidate]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set own [lsearch -exact -index 1 $ranked $inst]
  return [lrange [lmap item [lrange $ranked 0 [expr {$own - 1}]] {lindex $item 1}] 0 [expr {$count - 1}]]
}

# Pairs of a critical gate and the critical gate that it drives, as
# {driver load pin}, where pin is the load's input on the driver's net
proc eco_critical_pairs {critical} {
  set pairs {}
  foreach load $critical {
    foreach iterm [$load getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [lsearch -exact $critical [$other getInst]] >= 0} {
          lappend pairs [list [$other getInst] $load [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $pairs
}

# The same pair elsewhere: a spare of the load's master near the load's
# ends, and the gate of the driver's master that drives its pin, or when
# it is free, the free spare of the driver's master nearest to it
proc eco_pair_candidates {pair gates count} {
  lassign $pair driver load pin
  set result {}
  foreach candidate [eco_swap_candidates $load $gates $count] {
    set partner ""
    if {[eco_spare_free $candidate]} {
      set best ""
      lassign [eco_center $candidate] x y
      foreach other $gates {
        if {[$other getMaster] eq [$driver getMaster] && [eco_spare_free $other]} {
          lassign [eco_center $other] ox oy
          set distance [expr {abs($ox - $x) + abs($oy - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set partner $other
          }
        }
      }
    } else {
      set net [[$candidate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[$other getInst] getMaster] eq [$driver getMaster]
              && [lsearch -exact $gates [$other getInst]] >= 0} {
            set partner [$other getInst]
          }
        }
      }
    }
    if {$partner ne "" && $partner ne $driver && $partner ne $load && $candidate ne $driver} {
      lappend result [list $partner $candidate]
    }
  }
  return $result
}

# The spare gates on the worst path change places, one at a time or a
# driving pair together, with spares of their masters, used or free, while
# that raises the worst slack of the gates in use and it is below target.
proc eco_swap_by_timing {gates rounds count target report} {
  lassign [eco_worst_gates $gates] worst critical
  puts $report [format "exchange by timing: worst %.1f ps at the start, target %.1f ps" $worst $target]
  set accepted 0
  for {set round 0} {$round < $rounds && $worst < $target} {incr round} {
    set trials {}
    foreach inst $critical {
      foreach candidate [eco_swap_candidates $inst $gates $count] {
        lappend trials [list $inst $candidate]
      }
    }
    foreach pair [eco_critical_pairs $critical] {
      foreach partners [eco_pair_candidates $pair $gates $count] {
        lappend trials [list [lindex $pair 0] [lindex $partners 0] [lindex $pair 1] [lindex $partners 1]]
      }
    }
    set improved 0
    foreach trial $trials {
      set mark [llength $::eco_lines]
      foreach {inst candidate} $trial {
        eco_swap $inst $candidate
      }
      lassign [eco_worst_gates $gates] slack trial_critical
      if {$slack > $worst + 0.5} {
        set names [lmap {inst candidate} $trial {format "%s <-> %s" [$inst getName] [$candidate getName]}]
        puts $report [format "%-60s worst %.1f -> %.1f ps" [join $names ", "] $worst $slack]
        set worst $slack
        set critical $trial_critical
        set improved 1
        incr accepted
        break
      }
      foreach {inst candidate} [lreverse $trial] {
        eco_swap $candidate $inst
      }
      set ::eco_lines [lrange $::eco_lines 0 [expr {$mark - 1}]]
    }
    if {!$improved} {
      break
    }
  }
  lassign [eco_worst_gates $gates] worst critical
  puts $report [format "exchange by timing: %d exchanges, worst %.1f ps at the end" $accepted $worst]
  return $accepted
}
