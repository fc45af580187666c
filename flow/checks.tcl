# ===========================================================================
# checks.tcl : stage checks that stop the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------

# Object queries are wrapped while the SDC is read, so that a pattern that
# finds nothing stops the run instead of dropping the constraint quietly.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set result [uplevel 1 [list ::strict_original_$command {*}$args]]
  if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
    puts "Error: constraint query '$command $args' matches nothing"
    incr ::constraint_misses
  }
  return $result
}

proc read_constraints {sdc_file} {
  set ::constraint_misses 0
  foreach command $::strict_queries {
    rename ::$command ::strict_original_$command
    interp alias {} ::$command {} strict_query $command
  }
  set status [catch {uplevel #0 [list read_sdc $sdc_file]} message]
  foreach command $::strict_queries {
    interp alias {} ::$command {}
    rename ::strict_original_$command ::$command
  }
  if {$status} {
    error "reading $sdc_file failed: $message"
  }
  if {$::constraint_misses > 0} {
    error "$::constraint_misses constraint queries in $sdc_file match nothing"
  }
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

# A port that is the source of a clock is no endpoint, as at sign-off, and
# neither is an unused spare flop. An
# endpoint that check_setup lists but to which a path with a requirement
# runs (a set_max_delay into a hardened block's pin) counts as constrained.
proc check_endpoints {report_file} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  check_setup -verbose -unconstrained_endpoints > $report_file
  set stream [open $report_file r]
  set count 0
  set listing 0
  while {[gets $stream line] >= 0} {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
      if {[string match spare_* $name]} {
        continue
      }
      if {[lsearch -exact $sources $name] < 0 && ![has_requirement $name]} {
        incr count
      }
    } else {
      set listing 0
    }
  }
  close $stream
  if {$count > 0} {
    error "$count unconstrained endpoints, listed in $report_file"
  }
}

proc has_requirement {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    return 0
  }
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
    if {![$path_end is_unconstrained]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "Error: macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "Error: macro $name lies outside the die"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "Error: macro $name is off the manufacturing grid"
      incr faults
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "Error: macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults illegal macro placements"
  }
  return [llength $macros]
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr faults
        if {$faults <= 20} {
          puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if {$faults > 0} {
    error "$faults unconnected supply pins"
  }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Every spare of spares.tcl must still be there, at its master, with its
# inputs on its group's tie nets, its output open and, for gates, kept from
# repair. Returns the spare count and area.
proc check_spares {} {
  if {![info exists ::spare_mix]} {
    return {0 0.0}
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core_mix $::spare_mix
  if {[info exists ::spare_core_mix]} {
    set core_mix $::spare_core_mix
  }
  set inserted {}
  foreach {region groups mix} [list c $::spare_core_groups $core_mix s $::spare_spread_groups $::spare_mix] {
    foreach {master count} [concat $mix [list $::spare_tie_low 1 $::spare_tie_high 1]] {
      dict incr inserted "$region $master" [expr {$groups * $count}]
    }
  }
  set expected [tcl::mathop::+ {*}[dict values $inserted]]
  set counted {}
  set found 0
  set area 0.0
  set faults 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([cs][0-9]+)_} $name -> group]} {
      continue
    }
    incr found
    set master [$inst getMaster]
    dict incr counted "[string index $group 0] [$master getName]"
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set flop [regexp {^SDF} [$master getName]]
    if {!$flop && ![$inst isDoNotTouch]} {
      puts "Error: spare $name is not dont_touch"
      incr faults
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[regexp {_tie_(low|high)$} $name]} {
          if {$net eq "NULL" || ![string match "spare_${group}_tie_*" [$net getName]]} {
            puts "Error: spare tie $name lost its net"
            incr faults
          }
        } elseif {$net ne "NULL"} {
          puts "Error: spare $name drives [$net getName]"
          incr faults
        }
      } elseif {$net eq "NULL" || ![string match "spare_${group}_tie_*" [$net getName]]} {
        puts "Error: spare $name/[[$iterm getMTerm] getName] is off its tie nets"
        incr faults
      }
    }
  }
  if {$found != $expected} {
    puts "Error: $found spare cells, $expected inserted"
    incr faults
  }
  dict for {key count} [dict merge $counted $inserted] {
    set have [expr {[dict exists $counted $key] ? [dict get $counted $key] : 0}]
    set want [expr {[dict exists $inserted $key] ? [dict get $inserted $key] : 0}]
    if {$have != $want} {
      lassign $key region master
      puts "Error: $have spare $master in the [expr {$region eq "c" ? "control core" : "spread"} ] groups, $want inserted"
      incr faults
    }
  }
  if {$faults > 0} {
    error "$faults faults in the spare cells"
  }
  return [list $found $area]
}
