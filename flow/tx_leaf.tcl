# ===========================================================================
# tx_leaf.tcl : one clock leaf for the tx launch flops and gate
# ===========================================================================

# The 37 tx launch flops and the tx clock gate go on one new leaf buffer, fed
# from the level of the tree that fed the launch flops, so that tx data and
# tx_clk leave the same net. Delay buffers ahead of the gate are added only
# while the data lag the centre of the window, which puts the data about
# 10 ps ahead of tx_clk at the pins.
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Walk back from a port through buffers and inverters to the first other
# cell; every cell on the way is kept from repair, which would upset the
# balance of data and clock at the pins
proc port_source {port_name} {
  set inst [driver_inst [[[ord::get_db_block] findBTerm $port_name] getNet]]
  while {$inst ne "" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    lappend ::tx_frozen $inst
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  lappend ::tx_frozen $inst
  return $inst
}

set tx_frozen {}

set launch_flops {}
foreach bterm [$block getBTerms] {
  if {[regexp $tx_data_ports [$bterm getName]]} {
    lappend launch_flops [port_source [$bterm getName]]
  }
}
set tx_gate [port_source $tx_clock_port]
puts "tx leaf: [llength $launch_flops] launch flops, gate [$tx_gate getName]"

# The launch flops, the gate and the lane's tx port buffers take the fast
# flavour tx_fast_vt at the same size and footprint: the shorter both
# unshared branches, the less the derates take of the window
proc fast_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$::tx_fast_vt" fast]} {
    error "tx leaf: no flavour suffix on $name"
  }
  set master [[ord::get_db] findMaster $fast]
  if {$master eq "NULL" || $master eq ""} {
    error "tx leaf: no master $fast"
  }
  $inst swapMaster $master
}
set fast_cells [lsort -unique [concat $launch_flops $tx_frozen]]
foreach inst $fast_cells {
  fast_flavour $inst
}
puts "tx leaf: [llength $fast_cells] cells in flavour $tx_fast_vt"

# Where the lane has a clock pin of its own for the tx group, the launch
# flops and the gate take their clock from one fast buffer on that pin's
# net: the specification's port driver (BUFx4) cannot give the group's
# load a clock edge within the slew limit, and the views then see tx data
# and tx_clk part only after that buffer. Otherwise a new leaf buffer is fed
# by the net that fed the leaf buffer of the first launch flop. Either
# stands at the centre of the launch flops.
set sum_x 0
set sum_y 0
foreach flop $launch_flops {
  set box [$flop getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_x [expr {$sum_x / [llength $launch_flops]}]
set leaf_y [expr {$sum_y / [llength $launch_flops]}]

if {[info exists tx_launch_clock_pin]} {
  set pin_net [[$block findBTerm $tx_launch_clock_pin] getNet]
  foreach flop $launch_flops {
    if {[[$flop findITerm CLK] getNet] ne $pin_net} {
      error "tx leaf: [$flop getName] is not clocked from $tx_launch_clock_pin"
    }
  }
  set leaf [odb::dbInst_create $block [$db findMaster $tx_pin_buffer] tx_clock_leaf]
  set leaf_net [odb::dbNet_create $block tx_clock_leaf_net]
  $leaf_net setSigType CLOCK
  set sinks 0
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal]} {
      error "tx leaf: [[$iterm getInst] getName] drives the net of $tx_launch_clock_pin"
    }
    $iterm disconnect
    $iterm connect $leaf_net
    incr sinks
  }
  [$leaf findITerm A] connect $pin_net
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation $leaf_x $leaf_y
  $leaf setPlacementStatus PLACED
  puts "tx leaf: $sinks sinks of $tx_launch_clock_pin on one $tx_pin_buffer"
} else {
  set old_leaf [driver_inst [[[lindex $launch_flops 0] findITerm CLK] getNet]]
  set feed_net [[$old_leaf findITerm A] getNet]
  set leaf [odb::dbInst_create $block [$db findMaster $tx_leaf_buffer] tx_clock_leaf]
  set leaf_net [odb::dbNet_create $block tx_clock_leaf_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $feed_net
  [$leaf findITerm Y] connect $leaf_net
  foreach flop $launch_flops {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  $leaf setLocation $leaf_x $leaf_y
  $leaf setPlacementStatus PLACED
}

# The gate starts on the leaf net itself; delay buffers are put in front of
# it one at a time while the data still lag the centre of the window
set gate_pin [$tx_gate findITerm CLK]
$gate_pin disconnect
$gate_pin connect $leaf_net
set delay_master [$db findMaster $tx_delay_buffer]
set delays 0

proc tx_slack {min_max} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_group $::tx_path_group -path_delay $min_max -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return [expr {$worst * 1e12}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set setup_slack [tx_slack max]
set hold_slack [tx_slack min]
puts [format "tx leaf: setup %.1f ps, hold %.1f ps with no delay" $setup_slack $hold_slack]
while {$setup_slack < $hold_slack - $tx_balance_step && $delays < $tx_max_delays} {
  set delay [odb::dbInst_create $block $delay_master tx_clock_delay_$delays]
  set delay_net [odb::dbNet_create $block tx_clock_delay_net_$delays]
  $delay_net setSigType CLOCK
  set upstream [$gate_pin getNet]
  $gate_pin disconnect
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $delay_net
  $gate_pin connect $delay_net
  $delay setLocation $leaf_x $leaf_y
  $delay setPlacementStatus PLACED
  lappend tx_frozen $delay
  incr delays
  estimate_parasitics -placement
  set setup_slack [tx_slack max]
  set hold_slack [tx_slack min]
  puts [format "tx leaf: setup %.1f ps, hold %.1f ps with %d delay buffers" $setup_slack $hold_slack $delays]
}

# The tx_clk port buffer, and the last delay buffer if there is one, take
# the sizes that leave the larger of the two smaller slacks. Routing was
# seen to move the balance by about tx_route_shift towards hold, so it is
# judged shifted.
set port_buffer [driver_inst [[$block findBTerm $tx_clock_port] getNet]]
set best [expr {min($setup_slack - $tx_route_shift, $hold_slack + $tx_route_shift)}]
set best_port [$port_buffer getMaster]
set delay_names [expr {$delays > 0 ? $tx_delay_choices : {none}}]
if {$delays > 0} {
  set best_delay [$delay getMaster]
}
foreach port_name $tx_port_choices {
  $port_buffer swapMaster [$db findMaster $port_name]
  foreach delay_name $delay_names {
    if {$delay_name ne "none"} {
      $delay swapMaster [$db findMaster $delay_name]
    }
    estimate_parasitics -placement
    set setup_slack [tx_slack max]
    set hold_slack [tx_slack min]
    puts [format "tx leaf: setup %.1f ps, hold %.1f ps with delay %s and port buffer %s" \
      $setup_slack $hold_slack $delay_name $port_name]
    if {min($setup_slack - $tx_route_shift, $hold_slack + $tx_route_shift) > $best} {
      set best [expr {min($setup_slack - $tx_route_shift, $hold_slack + $tx_route_shift)}]
      set best_port [$port_buffer getMaster]
      if {$delay_name ne "none"} {
        set best_delay [$delay getMaster]
      }
    }
  }
}
$port_buffer swapMaster $best_port
if {$delays > 0} {
  $delay swapMaster $best_delay
  puts "tx leaf: $delays delay buffers, the last [$best_delay getName]"
}
puts "tx leaf: port buffer [$best_port getName]"
$leaf setDoNotTouch 1
foreach inst $tx_frozen {
  $inst setDoNotTouch 1
}

# The nets from the launch flops to the ports are held too: a hold buffer
# there, put in for shift mode's port budget, would come off the tx window
set held_nets 0
foreach inst $tx_frozen {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
}
puts "tx leaf: $held_nets nets to the tx ports held"
