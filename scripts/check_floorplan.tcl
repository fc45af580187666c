# ===========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ===========================================================================

# LEVEL (lane or top), DEF, SETTINGS and LEFS come from the environment

set level    $::env(LEVEL)
set settings $::env(SETTINGS)
source $settings

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ===========================================================================
# Targets
# ===========================================================================

set target_utilization   58.0
set utilization_slack    3.0
set outline_aspect       0.5
set outline_slack        0.05
set longest_chain        1000
set widest_lane_channel  12.0
set port_strip_range     {2.5 4.5}
set top_layer(lane)      M6
set top_layer(top)       M7
set supply_layer(lane)   M6
set chain_count(lane)    4
set chain_count(top)     8
set chain_offset(lane)   0
set chain_offset(top)    32

# Port groups and the die edge that each must lie on
set sides(lane) {
  south {rx_* tx_* core_clk_tx}
  north {wr_* dr_* rd_* fw_* sd_* tr_* core_clk core_rst_n scan_*}
}
set sides(top) {
  west  {cmd_* rsp_* pwr_*}
  north {apb_* core_clk core_rst_n scan_*}
  south {rx_* tx_*}
}

# Orientations that each macro master may take
set orientations(lane) {}
set orientations(top) {
  pmr_lane        {R0}
  fakeram_256x128 {R0 MY}
  fakeram7_256x32 {R0 MY}
}

# ===========================================================================
# Reporting
# ===========================================================================

set failures 0

proc verdict {name passed text} {
  if {$passed} {
    puts "PASS  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ===========================================================================
# Settings
# ===========================================================================

verdict settings/top_layer [expr {$max_routing_layer eq $top_layer($level)}] \
  "max_routing_layer $max_routing_layer (target $top_layer($level))"
verdict settings/chains [expr {$scan_chains == $chain_count($level)}] \
  "scan_chains $scan_chains (target $chain_count($level))"

if {$level eq "lane"} {
  set percent [expr {100.0 * $core_utilization}]
  verdict settings/utilization [expr {abs($percent - $target_utilization) <= $utilization_slack}] \
    [format "core_utilization %.1f%% (target %.0f%% within %.0f points)" $percent $target_utilization $utilization_slack]
  verdict settings/aspect [expr {abs($core_aspect - $outline_aspect) <= $outline_slack}] \
    "core_aspect $core_aspect (target $outline_aspect, a 2:1 outline with the PHY on a long edge)"
} else {
  verdict settings/lane_channel [expr {$lane_channel <= $widest_lane_channel}] \
    "lane_channel $lane_channel um (at most $widest_lane_channel)"
  lassign $port_strip_range low high
  verdict settings/port_strip [expr {$port_strip >= $low && $port_strip <= $high}] \
    "port_strip $port_strip um (from $low to $high)"
  verdict settings/halos [expr {$lane_halo > 0 && $macro_halo > 0}] \
    "lane_halo $lane_halo um, macro_halo $macro_halo um"
}

# ===========================================================================
# Utilization
# ===========================================================================

set macros {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst $macros {
  set box [$inst getBBox]
  set core_area [expr {$core_area - [microns [$box getDX]] * [microns [$box getDY]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]

verdict placement/placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
if {$level eq "lane"} {
  verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_slack}] \
    [format "%.1f%% of the core (target %.0f%% within %.0f points)" $utilization $target_utilization $utilization_slack]
} else {
  verdict utilization 1 [format "%.1f%% of the core outside the macros (no target)" $utilization]
}

# ===========================================================================
# Macros: keep-outs, orientation and the lane row
# ===========================================================================

proc halo_of {inst} {
  if {[[$inst getMaster] getName] eq "pmr_lane"} {
    return $::lane_halo
  }
  return $::macro_halo
}

if {[llength $macros] == 0} {
  verdict macros/keepout [expr {$level eq "lane"}] "no macros placed"
} else {
  # Standard cells inside a macro's outline grown by its halo
  set intruders {}
  foreach inst $macros {
    set margin [expr {round([halo_of $inst] * $dbu)}]
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set right  [expr {[$box xMax] + $margin}]
    set top    [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} {
        continue
      }
      set cell [$other getBBox]
      if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
        lappend intruders "[$other getName] in [$inst getName]"
      }
    }
  }
  verdict macros/keepout [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a macro's halo [lrange $intruders 0 4]"

  # Macro outlines with their halos must not touch
  set touching {}
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set margin [expr {round(([halo_of $first] + [halo_of $second]) * $dbu)}]
      set one [$first getBBox]
      set two [$second getBBox]
      if {[$one xMax] + $margin > [$two xMin] && [$two xMax] + $margin > [$one xMin] &&
          [$one yMax] + $margin > [$two yMin] && [$two yMax] + $margin > [$one yMin]} {
        lappend touching "[$first getName]/[$second getName]"
      }
    }
  }
  verdict macros/spacing [expr {[llength $touching] == 0}] \
    "[llength $touching] macro pairs closer than their halos [lrange $touching 0 4]"

  set wrong {}
  foreach inst $macros {
    set name [[$inst getMaster] getName]
    set allowed [expr {[dict exists $orientations($level) $name] ? [dict get $orientations($level) $name] : {}}]
    if {[lsearch -exact $allowed [$inst getOrient]] < 0} {
      lappend wrong "[$inst getName] $name [$inst getOrient]"
    }
  }
  verdict macros/orientation [expr {[llength $wrong] == 0}] \
    "[llength $wrong] macros in an orientation the floorplan does not allow [lrange $wrong 0 4]"
}

if {$level eq "top"} {
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "pmr_lane"} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  set row [lsort -integer -index 0 $row]
  set bottoms {}
  set widest 0.0
  set previous ""
  foreach item $row {
    set box [[lindex $item 1] getBBox]
    lappend bottoms [$box yMin]
    if {$previous ne ""} {
      set widest [expr {max($widest, [microns [expr {[$box xMin] - [$previous xMax]}]])}]
    }
    set previous $box
  }
  set strip [expr {[llength $bottoms] ? [microns [expr {[lindex $bottoms 0] - [$core yMin]}]] : 0.0}]
  lassign $port_strip_range low high
  verdict lanes/count [expr {[llength $row] == 8}] "[llength $row] lanes placed"
  verdict lanes/row [expr {[llength [lsort -unique $bottoms]] == 1}] "lane bottoms at [lsort -unique [lmap y $bottoms {microns $y}]] um"
  verdict lanes/channels [expr {$widest <= $widest_lane_channel}] \
    [format "widest channel %.2f um (at most %.1f)" $widest $widest_lane_channel]
  verdict lanes/port_strip [expr {$strip >= $low && $strip <= $high}] \
    [format "%.2f um of rows below the lane row (from %.1f to %.1f)" $strip $low $high]
}

# ===========================================================================
# Pins: sides, groups and layers
# ===========================================================================

proc side_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc layer_number {name} {
  return [string range $name 1 end]
}

set misplaced {}
set ungrouped {}
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set layers [lsort -unique [lmap box [[lindex [$bterm getBPins] 0] getBoxes] {[$box getTechLayer] getName}]]
  if {$type eq "POWER" || $type eq "GROUND"} {
    lappend supply_pins "$name:[join $layers /]"
    continue
  }
  foreach layer $layers {
    if {[layer_number $layer] > [layer_number $top_layer($level)]} {
      lappend high_pins "$name:$layer"
    }
  }
  set wanted ""
  foreach {side patterns} $sides($level) {
    if {[matches_any $patterns $name] && $wanted eq ""} {
      set wanted $side
    }
  }
  set found [side_of $bterm]
  if {$wanted eq ""} {
    lappend ungrouped $name
  } elseif {$found ne $wanted} {
    lappend misplaced "$name on $found"
  }
}
verdict pins/sides [expr {[llength $misplaced] == 0 && [llength $ungrouped] == 0}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4], [llength $ungrouped] in no group [lrange $ungrouped 0 4]"
verdict pins/layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_layer($level) [lrange $high_pins 0 4]"
if {[info exists supply_layer($level)]} {
  set wrong_supply [lsearch -all -inline -not -glob $supply_pins "*:$supply_layer($level)"]
  verdict pins/supply [expr {[llength $supply_pins] > 0 && [llength $wrong_supply] == 0}] \
    "supply pins [lrange $supply_pins 0 3] (target $supply_layer($level))"
}

# The rx and tx groups of a lane must not interleave along the south edge
proc span_of {patterns} {
  set xs {}
  foreach bterm [$::block getBTerms] {
    if {[matches_any $patterns [$bterm getName]] && [[$bterm getBBox] yMin] <= [$::die yMin]} {
      lappend xs [[$bterm getBBox] xCenter]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

if {$level eq "lane"} {
  set rx [span_of {rx_*}]
  set tx [span_of {tx_* core_clk_tx}]
  set apart [expr {[llength $rx] && [llength $tx] && ([lindex $rx 1] < [lindex $tx 0] || [lindex $tx 1] < [lindex $rx 0])}]
  verdict pins/groups $apart "rx pins span [lmap x $rx {microns $x}] um, tx pins [lmap x $tx {microns $x}] um"
} else {
  # Each lane's south ports lie below that lane
  set strays {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "pmr_lane"} {
      continue
    }
    set lane [string range [$inst getName] 6 end]
    set box [$inst getBBox]
    foreach {bus width} {rx_dq 32 rx_dbi_n 4 rx_crc 4 rx_frame 4 tx_dq 32 tx_dbi_n 4} {
      for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
        set bterm [$block findBTerm "$bus\[$bit\]"]
        if {$bterm eq "NULL"} {
          lappend strays "$bus\[$bit\] missing"
          continue
        }
        set x [[$bterm getBBox] xCenter]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          lappend strays "$bus\[$bit\]"
        }
      }
    }
    foreach port {rx_clk rx_rst_n tx_clk tx_valid} {
      set bterm [$block findBTerm "$port\[$lane\]"]
      if {$bterm eq "NULL" || [[$bterm getBBox] xCenter] < [$box xMin] || [[$bterm getBBox] xCenter] > [$box xMax]} {
        lappend strays "$port\[$lane\]"
      }
    }
  }
  verdict pins/groups [expr {[llength $strays] == 0}] \
    "[llength $strays] lane ports outside their lane's span [lrange $strays 0 4]"
}

# ===========================================================================
# Scan chains
# ===========================================================================

# Everything a net reaches through buffers, inverters and lockup latches:
# scan inputs of flops, hardened blocks' scan inputs and scan output ports
proc chain_sinks {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop [$inst getName]]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block "[$inst getName]/$pin"]
      } elseif {[regexp {^(BUF|INV|HB|DLL)} [$master getName]] && $pin in {A D}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a scan_out port in functional mode
proc first_stage {name} {
  return [regexp {_sync\.stage1} $name]
}

set chain_faults {}
set lengths {}
for {set index 0} {$index < $chain_count($level)} {incr index} {
  set chain [expr {$index + $chain_offset($level)}]
  set head [$block findBTerm "scan_in\[$chain\]"]
  if {$head eq "NULL" || [$head getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in"
    continue
  }
  set flops {}
  set sinks [chain_sinks [$head getNet]]
  set ending ""
  while {1} {
    if {[llength $sinks] != 1} {
      set ending "a fork or break after [llength $flops] flops ([lrange $sinks 0 2])"
      break
    }
    lassign [lindex $sinks 0] kind name
    if {$kind eq "port"} {
      set ending $name
      break
    }
    if {$kind ne "flop" || [llength $flops] > 4 * $longest_chain} {
      set ending "$kind $name"
      break
    }
    lappend flops $name
    set sinks [chain_sinks [output_net [$block findInst $name]]]
  }
  lappend lengths [llength $flops]
  if {$ending ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $ending"
  }
  if {[llength $flops] > $longest_chain} {
    lappend chain_faults "chain $chain holds [llength $flops] flops"
  }
  if {[llength $flops] && [first_stage [lindex $flops end]]} {
    lappend chain_faults "chain $chain ends on [lindex $flops end]"
  }
}
verdict scan/chains [expr {[llength $chain_faults] == 0}] \
  "lengths $lengths (at most $longest_chain) [lrange $chain_faults 0 3]"

# Lane chains at the top pass through the lanes' own scan ports
if {$level eq "top"} {
  set broken {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "pmr_lane"} {
      continue
    }
    set lane [string range [$inst getName] 6 end]
    for {set chain 0} {$chain < $chain_count(lane)} {incr chain} {
      set port [expr {4 * $lane + $chain}]
      set head [$block findBTerm "scan_in\[$port\]"]
      set reached [expr {$head eq "NULL" ? {} : [chain_sinks [$head getNet]]}]
      if {$reached ne [list [list block "[$inst getName]/scan_in\[$chain\]"]]} {
        lappend broken "scan_in\[$port\]"
      }
      set tail [$inst findITerm "scan_out\[$chain\]"]
      set reached [expr {$tail eq "NULL" || [$tail getNet] eq "NULL" ? {} : [chain_sinks [$tail getNet]]}]
      if {$reached ne [list [list port "scan_out\[$port\]"]]} {
        lappend broken "scan_out\[$port\]"
      }
    }
  }
  verdict scan/lanes [expr {[llength $broken] == 0}] "[llength $broken] lane chain ends not joined [lrange $broken 0 4]"
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
  puts "FLOORPLAN FAIL $level: $failures checks failed"
  exit 1
}
puts "FLOORPLAN PASS $level"
exit 0
