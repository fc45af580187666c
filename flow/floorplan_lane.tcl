# ===========================================================================
# floorplan_lane.tcl : outline, pins, taps and grid of the byte lane
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(OUT)/synth.v
link_design $design_top
read_constraints $::env(SDC_FILE)
check_endpoints $::env(OUT)/reports/floorplan_unconstrained.txt

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The core is sized for the cells after the scan swap, which adds the
# difference between each flop and its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix]} {
    set twin [$db findMaster SDF${edge}x${size}_$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set row_height  0.270
set site_width  0.054
set core_width  [expr {sqrt($cell_area / $core_utilization / $core_aspect)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]

# The outline was frozen with the RTL, and the top's lane row is built on it
if {[info exists lane_core_size]} {
  lassign $lane_core_size core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "lane outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# South edge: the PHY groups, each packed in order
set rx_start [expr {[lindex $rx_span 0] * $die_width}]
set rx_end   [expr {[lindex $rx_span 1] * $die_width}]
set tx_start [expr {[lindex $tx_span 0] * $die_width}]
set tx_end   [expr {[lindex $tx_span 1] * $die_width}]
# The tx group's clock pin stands in the middle of the group, with the
# launch registers and the tx clock gate on either side of it
set tx_group [get_ports $tx_pins]
set tx_group [linsert $tx_group [expr {[llength $tx_group] / 2}] [get_ports $tx_launch_clock_pin]]
set_io_pin_constraint -region bottom:$rx_start-$rx_end -pin_names [get_ports $rx_pins]
set_io_pin_constraint -region bottom:$tx_start-$tx_end -pin_names $tx_group
set_io_pin_constraint -group -order -pin_names [get_ports $rx_pins]
set_io_pin_constraint -group -order -pin_names $tx_group

# North edge: each chain's scan pins above its strip of the core, and every
# other port that faces the top
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [expr {$die_width * $chain / $scan_chains}]
  set end [expr {$die_width * ($chain + 1) / $scan_chains}]
  set_io_pin_constraint -region top:$start-$end -pin_names [get_ports "scan_in\[$chain\] scan_out\[$chain\]"]
}
set edge_ports [get_ports [concat $rx_pins $tx_pins $tx_launch_clock_pin scan_in* scan_out*]]
set north_ports {}
foreach port [get_ports *] {
  if {[lsearch -exact $edge_ports $port] < 0} {
    lappend north_ports $port
  }
}
set_io_pin_constraint -region top:* -pin_names $north_ports

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance

# ---------------------------------------------------------------------------
# Taps and power grid
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source $::env(FLOW_DIR)/pdn_lane.tcl

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------------------

check_supplies
report_design_area

write_db $::env(OUT)/floorplan.odb
