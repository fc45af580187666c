# ===========================================================================
# measure.tcl : slack, clock arrivals and lane windows, one corner
# ===========================================================================

# LEVEL (lane or top), CORNER, MODE, OUT and the input paths come from the
# environment

set failures 0

proc fail {name text} {
  puts "FAIL  $name: $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "MEASURE FAIL $::level $::corner $::mode: $::failures problems"
    exit 1
  }
  puts "MEASURE DONE $::level $::corner $::mode"
  exit 0
}

# ===========================================================================
# Inputs
# ===========================================================================

set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(MODE)
set out    $::env(OUT)

set inputs [list SDC_FILE $::env(SDC_FILE) LANE_NETLIST $::env(LANE_NETLIST) LANE_SPEF $::env(LANE_SPEF)]
if {$level eq "top"} {
  lappend inputs TOP_NETLIST $::env(TOP_NETLIST)
  if {$::env(TOP_SPEF) ne "none"} {
    lappend inputs TOP_SPEF $::env(TOP_SPEF)
  }
}
foreach lib $::env(LIB_FILES) {
  lappend inputs LIB_FILES $lib
}
if {![llength $::env(LIB_FILES)]} {
  fail input/LIB_FILES "no Liberty given for corner $corner"
}
foreach {name path} $inputs {
  if {$path eq "" || ![file readable $path]} {
    fail input/$name "'$path' is missing"
  }
}
if {$failures} {
  finish
}
file mkdir $out

# ===========================================================================
# Design and parasitics
# ===========================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {$level eq "top"} {
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {[catch {link_design pmr_top} message]} {
    fail link "pmr_top: $message"
    finish
  }
  set lanes {}
  foreach cell [get_cells u_lane*] {
    if {[regexp {^u_lane(\d+)$} [get_full_name $cell] -> lane]} {
      lappend lanes $lane
    }
  }
  set lanes [lsort -integer $lanes]
  if {$lanes ne {0 1 2 3 4 5 6 7}} {
    fail link "lane copies found: '$lanes', expected u_lane0 to u_lane7"
    finish
  }
  # TOP_SPEF=none previews a placed top, and still fails
  if {$::env(TOP_SPEF) eq "none"} {
    fail parasitics/top "no extraction of the top, whose nets are timed without wires"
  } elseif {[catch {read_spef $::env(TOP_SPEF)} message]} {
    fail parasitics/top $message
  }
  # One extraction of the lane serves every copy
  foreach lane $lanes {
    if {[catch {read_spef -path u_lane$lane $::env(LANE_SPEF)} message]} {
      fail parasitics/u_lane$lane $message
    }
  }
} else {
  read_verilog $::env(LANE_NETLIST)
  if {[catch {link_design pmr_lane} message]} {
    fail link "pmr_lane: $message"
    finish
  }
  set lanes {lane}
  if {[catch {read_spef $::env(LANE_SPEF)} message]} {
    fail parasitics/lane $message
  }
}

# The routed tree replaces the SDC's estimates, and port budgets count from
# the registers' mean arrival
set ::clock_tree_built 1
set sdc_file $::env(SDC_FILE)

# LANE_CLOCK_CONDITION (transition in ps and load in fF) times the lane
# alone as the top drives and loads it: both clock pins, core_clk and
# core_clk_tx, at the given transition in place of the SDC's driving cell,
# and tx_clk and the tx data pins, each of which meets a port buffer in the
# top, at the given load
set condition [expr {[info exists ::env(LANE_CLOCK_CONDITION)] ? $::env(LANE_CLOCK_CONDITION) : ""}]
if {$condition ne ""} {
  if {$level ne "lane" || [llength $condition] != 2
      || ![string is double -strict [lindex $condition 0]] || ![string is double -strict [lindex $condition 1]]} {
    fail input/LANE_CLOCK_CONDITION "'$condition' is no transition and load of the lane alone"
    finish
  }
  proc inputs_but_core_clocks {} {
    set ports {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ni {core_clk core_clk_tx}} {
        lappend ports $port
      }
    }
    return $ports
  }
  set source [open $sdc_file r]
  set text [read $source]
  close $source
  set replaced [regsub -all -line {^(\s*set_driving_cell\M.*)\[all_inputs\]} $text {\1[inputs_but_core_clocks]} text]
  if {!$replaced} {
    fail input/LANE_CLOCK_CONDITION "$sdc_file sets no driving cell on all inputs"
    finish
  }
  set sdc_file $out/condition.sdc
  set copy [open $sdc_file w]
  puts -nonewline $copy $text
  close $copy
}
if {[catch {read_sdc $sdc_file} message]} {
  fail sdc $message
  finish
}
if {$condition ne ""} {
  set_input_transition [lindex $condition 0] [get_ports {core_clk core_clk_tx}]
  set_load [lindex $condition 1] [get_ports {tx_clk tx_dq* tx_dbi_n* tx_valid}]
  puts "condition: core_clk and core_clk_tx at [lindex $condition 0] ps, tx pins loaded with [lindex $condition 1] fF"
}
set_propagated_clock [all_clocks]

# CRPR=off times without common-path pessimism removal, so that every
# clock path that launch and capture share costs its early and late spread
set crpr [expr {[info exists ::env(CRPR)] ? $::env(CRPR) : "on"}]
if {$crpr eq "off"} {
  set sta_crpr_enabled 0
} elseif {$crpr ne "on"} {
  fail input/CRPR "'$crpr' is neither on nor off"
  finish
}

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail parasitics "report_parasitic_annotation could not be read"
  set unannotated -1
}

# ===========================================================================
# Worst slack and paths
# ===========================================================================

set figures [open $out/figures.tsv w]
puts $figures "level\t$level"
puts $figures "corner\t$corner"
puts $figures "mode\t$mode"
puts $figures "unannotated_drivers\t$unannotated"
puts $figures "crpr\t$crpr"

set violations [open $out/violations.tsv w]
puts $violations "check\tlaunch_clock\tlaunch_level\tcapture_clock\tcapture_level\tendpoints\tworst_ps\tstartpoint\tendpoint"

foreach {side check} {max setup min hold} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  if {[regexp "worst slack $side (\\S+)" $text -> slack]} {
    puts $figures "${check}_wns_ps\t$slack"
  } else {
    fail slack/$check "report_worst_slack -$side could not be read"
  }
  with_output_to_variable text { report_tns -$side -digits 3 }
  if {[regexp "tns $side (\\S+)" $text -> tns]} {
    puts $figures "${check}_tns_ps\t$tns"
  } else {
    fail slack/$check "report_tns -$side could not be read"
  }
  set violating [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  puts $figures "${check}_violating_endpoints\t[llength $violating]"

  # Violations by launch and capture clock and by level, lane copies as one
  set counts {}
  set worst {}
  foreach path $violating {
    set key {}
    foreach end {startpoint endpoint} {
      set clock [get_property $path ${end}_clock]
      set name [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
      regsub {_\d+$} $name {_N} name
      set place [expr {[regexp {^u_lane\d+/} [get_full_name [get_property $path $end]]] ? "lane" : $level}]
      lappend key $name $place
    }
    dict incr counts $key
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  dict for {key count} $counts {
    puts $violations [format "%s\t%s\t%d\t%.3f\t%s\t%s" $check [join $key "\t"] $count {*}[dict get $worst $key]]
  }
  report_checks -path_delay $side -fields {slew cap fanout} -digits 1 > $out/${check}_paths.txt
  report_checks -path_delay $side -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $out/${check}_paths.txt
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/${check}_paths.txt
}
close $violations

# ===========================================================================
# Clock arrivals
# ===========================================================================

# {early late} of a clock edge at a pin, from report_arrival. The edge is
# the source edge, ^ or v, and the pin may see it either way up.
proc edge_arrival {pin clock edge} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set number {(-?[0-9.]+|---):(-?[0-9.]+|---)}
  foreach line [split $text "\n"] {
    if {[regexp "^\\(([string map {. \\.} $clock]) (\[\\^v\])\\) r $number f $number" $line -> name mark rise_early rise_late fall_early fall_late]} {
      if {$mark ne $edge} {
        continue
      }
      if {$rise_early ne "---"} {
        return [list $rise_early $rise_late]
      }
      if {$fall_early ne "---"} {
        return [list $fall_early $fall_late]
      }
    }
  }
  return {}
}

# {rise_early rise_late fall_early fall_late} of a clock's rising source
# edge at a pin, "---" where the pin sees no such transition
proc all_arrivals {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 [get_pins $pin] }
  set number {(-?[0-9.]+|---):(-?[0-9.]+|---)}
  foreach line [split $text "\n"] {
    if {[regexp "^\\(([string map {. \\.} $clock]) \\^\\) r $number f $number" $line -> name rise_early rise_late fall_early fall_late]} {
      return [list $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return {}
}

# The cell of a leaf pin, or "port"
proc pin_cell {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Leaf pins from a port back through single-input cells (buffers, the
# clock gate's CLK, a register's CLK) to the clock port: each cell's output
# and then the input that the walk goes on from
proc driver_chain {port} {
  set chain {}
  set net [get_nets -of_objects $port]
  for {set depth 0} {$depth < 64} {incr depth} {
    set leaf {}
    set block {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {[get_property $pin is_hierarchical]} {
        lappend block $pin
      } else {
        lappend leaf $pin
      }
    }
    # An output of a lane copy: on along the lane's own port net
    if {[llength $leaf] == 0 && [llength $block] == 1} {
      set net [get_nets [get_full_name [lindex $block 0]]]
      continue
    }
    if {[llength $leaf] != 1} {
      break
    }
    set driver [lindex $leaf 0]
    lappend chain [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach name {CLK A} {
      set candidate [get_pins -quiet [get_full_name $cell]/$name]
      if {$candidate ne ""} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      break
    }
    lappend chain [get_full_name $input]
    set net [get_nets -of_objects $input]
  }
  return $chain
}

proc scope_of {name} {
  if {$::level ne "top"} {
    return lane
  }
  if {[regexp {^u_lane(\d+)/} $name -> lane]} {
    return lane$lane
  }
  return top
}

if {$mode eq "func"} {
  set sink_clocks {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      lappend sink_clocks [get_full_name $clock]
    }
  }
} else {
  # At its tx group's pin the lane alone calls scan_clk scan_clk_tx
  set sink_clocks {scan_clk}
  if {[llength [get_clocks -quiet scan_clk_tx]]} {
    lappend sink_clocks scan_clk_tx
  }
}

# SRAM clock pins are sinks too
set macro_clock_pins {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input" *] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    lappend macro_clock_pins $pin
  }
}

set sinks [open $out/sinks.tsv w]
puts $sinks "clock\tscope\tedge\tearly_ps\tlate_ps\tpin"
foreach clock $sink_clocks {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set fall_pins {}
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set fall_pins [get_full_name $pin] 1
  }
  set count 0
  set seen {}
  foreach pin [concat [all_registers -clock $clock -clock_pins] $macro_clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict exists $fall_pins $name]} {
      set edge v
      set offset $half
    } else {
      set edge ^
      set offset 0.0
    }
    set times [edge_arrival $pin $clock $edge]
    if {![llength $times]} {
      # A macro on another clock is no sink of this one
      if {[lsearch -exact $macro_clock_pins $pin] >= 0} {
        continue
      }
      fail arrival/$clock "no arrival of $clock at $name"
      continue
    }
    lassign $times early late
    puts $sinks [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $clock [scope_of $name] \
      [expr {$edge eq "^" ? "rise" : "fall"}] [expr {$early - $offset}] [expr {$late - $offset}] $name]
    incr count
  }
  if {!$count} {
    fail arrival/$clock "$clock reaches no sink"
  }
}
close $sinks

# ===========================================================================
# Lane clock pins
# ===========================================================================

set pins [open $out/pins.tsv w]
set loads [open $out/loads.tsv w]
puts $loads "scope\ttx_clk_load_ff\ttx_data_load_ff\tdata_pin\tcore_clk_tx_load_ff"
puts $pins "scope\trole\tclock\tearly_ps\tlate_ps\tslew_ps\tpin"

# Late arrival and worst transition of a clock at a pin
proc pin_arrival {channel scope role pin clocks} {
  if {$pin eq ""} {
    fail arrival/$role "$scope has no $role"
    return
  }
  if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew]} {
    fail slew/$role "no transition at [get_full_name $pin]: $slew"
    set slew -1
  }
  foreach clock $clocks {
    set times [edge_arrival $pin $clock ^]
    if {[llength $times]} {
      puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $scope $role $clock {*}$times $slew [get_full_name $pin]]
      return
    }
  }
  fail arrival/$role "no arrival of [join $clocks { or }] at [get_full_name $pin]"
}

# Capacitance of the net on a pin, -1 where it cannot be read
proc pin_load {scope pin} {
  if {$pin eq ""} {
    fail load/$scope "a tx pin or core_clk_tx is missing"
    return -1
  }
  set load_net [get_nets -quiet -of_objects $pin]
  if {$load_net eq "" || [catch {get_property $load_net capacitance} load] || ![string is double -strict $load]} {
    fail load/$scope "no capacitance on the net of [get_full_name $pin]"
    return -1
  }
  return $load
}

if {$mode eq "func"} {
  foreach lane $lanes {
    if {$level eq "top"} {
      set scope lane$lane
      set rx_clock rx_clk_$lane
      set tx_clock tx_clk_$lane
      pin_arrival $pins $scope core_clk_pin    [get_pins u_lane$lane/core_clk] core_clk
      pin_arrival $pins $scope core_clk_tx_pin [get_pins -quiet u_lane$lane/core_clk_tx] core_clk
      pin_arrival $pins $scope rx_clk_pin      [get_pins u_lane$lane/rx_clk] $rx_clock
      pin_arrival $pins $scope tx_clk_pin      [get_pins u_lane$lane/tx_clk] [list core_clk $tx_clock]
      pin_arrival $pins $scope tx_clk_port     [get_ports "tx_clk\[$lane\]"] $tx_clock
      # What the top hangs on the lane's tx pins: tx_clk, and the most on
      # any data pin
      set tx_loads {}
      set tx_pins [list tx_clk tx_valid]
      for {set bit 0} {$bit < 32} {incr bit} {
        lappend tx_pins "tx_dq\[$bit\]"
      }
      for {set bit 0} {$bit < 4} {incr bit} {
        lappend tx_pins "tx_dbi_n\[$bit\]"
      }
      foreach name $tx_pins {
        dict set tx_loads $name [pin_load $scope [get_pins u_lane$lane/$name]]
      }
      set data_load -1
      set data_pin ""
      dict for {name load} $tx_loads {
        if {$name ne "tx_clk" && $load > $data_load} {
          set data_load $load
          set data_pin $name
        }
      }
      set clock_load [pin_load $scope [get_pins -quiet u_lane$lane/core_clk_tx]]
      puts $loads [format "%s\t%.3f\t%.3f\t%s\t%.3f" $scope [dict get $tx_loads tx_clk] $data_load $data_pin $clock_load]
    } else {
      pin_arrival $pins lane core_clk_pin    [get_ports core_clk] core_clk
      pin_arrival $pins lane core_clk_tx_pin [get_ports -quiet core_clk_tx] core_clk_tx
      pin_arrival $pins lane rx_clk_pin      [get_ports rx_clk] rx_clk
      pin_arrival $pins lane tx_clk_pin      [get_ports tx_clk] tx_clk
      pin_arrival $pins lane tx_clk_port     [get_ports tx_clk] tx_clk
    }
  }
} else {
  foreach lane $lanes {
    if {$level eq "top"} {
      pin_arrival $pins lane$lane scan_clk_pin    [get_pins -quiet u_lane$lane/scan_clk] scan_clk
      pin_arrival $pins lane$lane core_clk_tx_pin [get_pins -quiet u_lane$lane/core_clk_tx] scan_clk
    } else {
      pin_arrival $pins lane scan_clk_pin    [get_ports -quiet scan_clk] scan_clk
      pin_arrival $pins lane core_clk_tx_pin [get_ports -quiet core_clk_tx] scan_clk_tx
    }
  }
}
close $pins
close $loads

# ===========================================================================
# Lane tx group
# ===========================================================================

# The clock pins that a lane's core_clk_tx pin reaches through buffers and
# inverters: the launch registers and the tx clock gate, with the arrival
# of the session's clock. In the lane alone that clock is core_clk_tx or
# scan_clk_tx, in the flat top core_clk or scan_clk.
proc tx_group {channel scope start clocks} {
  set nets [list $start]
  set seen {}
  set found 0
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[get_property $pin is_hierarchical]} {
          lappend next {*}[get_nets -quiet [get_full_name $pin]]
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            lappend next {*}[get_nets -quiet -of_objects $output]
          }
          continue
        }
        set name [get_full_name $pin]
        if {[get_property $pin is_register_clock]} {
          set kind register
        } elseif {[get_property $pin is_clock]} {
          set kind gate
        } else {
          fail tx_group/$scope "core_clk_tx reaches $name, which is no clock pin"
          continue
        }
        set times {}
        foreach clock $clocks {
          set times [edge_arrival $pin $clock ^]
          if {[llength $times]} {
            break
          }
        }
        if {![llength $times]} {
          fail tx_group/$scope "no arrival of [join $clocks { or }] at $name"
          continue
        }
        puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $scope $kind $clock {*}$times $name]
        incr found
      }
    }
    set nets $next
  }
  if {!$found} {
    fail tx_group/$scope "core_clk_tx reaches no clock pin"
  }
}

set group [open $out/tx_group.tsv w]
puts $group "scope\tkind\tclock\tearly_ps\tlate_ps\tpin"
set group_clocks [expr {$mode eq "func" ? {core_clk_tx core_clk} : {scan_clk_tx scan_clk}}]
foreach lane $lanes {
  if {$level eq "top"} {
    set scope lane$lane
    set start [get_nets -quiet u_lane$lane/core_clk_tx]
  } else {
    set scope lane
    set start [get_nets -quiet -of_objects [get_ports -quiet core_clk_tx]]
  }
  if {$start eq ""} {
    fail tx_group/$scope "no net on the core_clk_tx pin"
    continue
  }
  tx_group $group $scope $start $group_clocks
}
close $group

# ===========================================================================
# Lane rx capture and tx launch
# ===========================================================================

# Port names of one lane's slice of a lane bus
proc lane_ports {name lane width} {
  if {$lane eq "lane"} {
    set first 0
  } else {
    set first [expr {$lane * $width}]
  }
  set ports {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend ports [get_ports "$name\[$bit\]"]
  }
  return $ports
}

if {$mode eq "func"} {
  # The lane alone launches tx data and tx_clk on core_clk_tx
  set launch_clock [expr {$level eq "top" ? "core_clk" : "core_clk_tx"}]
  set rx [open $out/rx.tsv w]
  puts $rx "scope\tcheck\tslack_ps\tclock\tstartpoint\tendpoint"
  set tx [open $out/tx.tsv w]
  puts $tx "scope\tport\tclock\tclock_early_ps\tclock_late_ps\trise_early_ps\trise_late_ps\tfall_early_ps\tfall_late_ps\tsetup_slack_ps\thold_slack_ps"

  foreach lane $lanes {
    if {$lane eq "lane"} {
      set scope lane
      set rx_clock rx_clk
      set tx_clock tx_clk
      set tx_clock_port [get_ports tx_clk]
      set valid [get_ports tx_valid]
    } else {
      set scope lane$lane
      set rx_clock rx_clk_$lane
      set tx_clock tx_clk_$lane
      set tx_clock_port [get_ports "tx_clk\[$lane\]"]
      set valid [get_ports "tx_valid\[$lane\]"]
    }

    # rx: worst path from the lane's data pins into its capture flops
    set rx_ports [concat [lane_ports rx_dq $lane 32] [lane_ports rx_dbi_n $lane 4] \
      [lane_ports rx_crc $lane 4] [lane_ports rx_frame $lane 4]]
    foreach {side check} {max setup min hold} {
      set worst_path {}
      foreach path [find_timing_paths -from $rx_ports -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
        if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
          set worst_path $path
        }
      }
      if {$worst_path eq ""} {
        fail rx/$scope/$check "no timed path from the rx pins"
        continue
      }
      set capture [get_full_name [get_property $worst_path endpoint_clock]]
      if {$capture ne $rx_clock} {
        fail rx/$scope/$check "the worst path from the rx pins is captured by $capture, not $rx_clock"
      }
      puts $rx [format "%s\t%s\t%.3f\t%s\t%s\t%s" $scope $check [get_property $worst_path slack] $capture \
        [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
    }

    # tx: every data pin's arrival against the forwarded clock at its pin
    set clock_times [edge_arrival $tx_clock_port $tx_clock ^]
    if {![llength $clock_times]} {
      fail tx/$scope "no arrival of $tx_clock at its pin"
      continue
    }
    foreach port [concat [lane_ports tx_dq $lane 32] [lane_ports tx_dbi_n $lane 4] $valid] {
      with_output_to_variable text { report_arrival -digits 3 $port }
      if {![regexp "\\($launch_clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+) f (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> rise_early rise_late fall_early fall_late]} {
        fail tx/$scope "no rise and fall from $launch_clock at [get_full_name $port]"
        continue
      }
      puts $tx [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $scope [get_full_name $port] $tx_clock \
        {*}$clock_times $rise_early $rise_late $fall_early $fall_late \
        [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  close $rx
  close $tx

  # Full paths, clock branches expanded, of the first lane's first tx bit
  set lane [lindex $lanes 0]
  set port [lindex [lane_ports tx_dq $lane 32] 0]
  set paths [open $out/tx_paths.txt w]
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -to $port -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1
    }
    puts $paths $text
  }
  close $paths

  # Both tx branches of that bit, pin by pin from the port back to the
  # first pin that they share, with the arrivals of the launch clock's edge
  # (rise and fall, early and late): the items of the tx window budget
  set clock_port [get_ports [expr {$level eq "top" ? "tx_clk\[$lane\]" : "tx_clk"}]]
  set data_chain [driver_chain $port]
  set clock_chain [driver_chain $clock_port]
  set shared ""
  foreach pin $data_chain {
    if {[lsearch -exact $clock_chain $pin] >= 0} {
      set shared $pin
      break
    }
  }
  if {$shared eq ""} {
    fail tx/branches "the tx data and tx_clk branches of lane $lane share no pin"
  } else {
    set branches [open $out/tx_branches.tsv w]
    puts $branches "branch\tstep\tpin\tcell\trise_early_ps\trise_late_ps\tfall_early_ps\tfall_late_ps"
    foreach {branch chain} [list data $data_chain clock $clock_chain] {
      set step 0
      foreach pin [lrange $chain 0 [lsearch -exact $chain $shared]] {
        set times [all_arrivals $pin $launch_clock]
        if {$times eq ""} {
          fail tx/branches "no arrival of $launch_clock at $pin"
          continue
        }
        puts $branches [join [list $branch $step $pin [pin_cell $pin] {*}$times] "\t"]
        incr step
      }
    }
    close $branches
  }
}

close $figures
finish
