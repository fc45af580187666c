# ===========================================================================
# floorplan_top.tcl : die, lane row, memories, pins and grid of the top
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(OUT)/synth.v
link_design $design_top
read_constraints $::env(SDC_FILE)
check_endpoints $::env(OUT)/reports/floorplan_unconstrained.txt

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

# ---------------------------------------------------------------------------
# Die from the lane row
# ---------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pmr_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lsort -dictionary -index 0 $lanes]
set lane_master [$db findMaster pmr_lane]
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_count  [llength $lanes]

set row_height 0.270
set site_width 0.054
set lane_pitch [snap [expr {$lane_width + $lane_channel}] $site_width]
set die_width  [snap [expr {2 * $edge_margin + $lane_count * $lane_pitch - $lane_channel}] $site_width]
puts [format "top die %.3f x %.3f um, lane %.3f x %.3f um, lane pitch %.3f um" \
  $die_width $die_height $lane_width $lane_height $lane_pitch]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Lane row
# ---------------------------------------------------------------------------

# Lanes sit in R0 on the row grid, above the strip of rows that holds the
# buffers of the south ports.
set lane_y [expr {$core_margin + $port_strip}]
set lane_x0 $edge_margin
set index 0
foreach item $lanes {
  set x [expr {$lane_x0 + $index * $lane_pitch}]
  place_macro -macro_name [lindex $item 0] -location [list $x $lane_y] -orientation R0
  incr index
}
set lane_top [expr {$lane_y + $lane_height}]

proc lane_boundary {left} {
  global lane_x0 lane_pitch lane_width lane_channel
  return [expr {$lane_x0 + $left * $lane_pitch + $lane_width + $lane_channel / 2.0}]
}

# ---------------------------------------------------------------------------
# Media clusters
# ---------------------------------------------------------------------------

# Each half has four banks. Within a cluster the macros go MY, R0, MY, R0,
# so that each pair faces one shared pin channel and the backs meet in between.
set ram_master [$db findMaster fakeram_256x128]
set ram_width  [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set cluster_width [expr {4 * $ram_width + 2 * $macro_pin_channel + $macro_back_gap}]
set macro_y [snap [expr {$lane_top + $macro_row_gap}] $row_height]
set offsets [list 0.0 \
  [expr {$ram_width + $macro_pin_channel}] \
  [expr {2 * $ram_width + $macro_pin_channel + $macro_back_gap}] \
  [expr {3 * $ram_width + 2 * $macro_pin_channel + $macro_back_gap}]]
set orientations {MY R0 MY R0}

foreach half {0 1} center [list [lane_boundary 1] [lane_boundary 5]] {
  set left [expr {$center - $cluster_width / 2.0}]
  foreach bank {0 1 2 3} {
    set found ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128" &&
          [regexp "bank\\D*${bank}\\D.*half\\D*${half}(\\D|$)" [$inst getName]]} {
        set found [$inst getName]
      }
    }
    if {$found eq ""} {
      error "no fakeram_256x128 for bank $bank half $half"
    }
    set x [snap [expr {$left + [lindex $offsets $bank]}] $site_width]
    place_macro -macro_name $found -location [list $x $macro_y] -orientation [lindex $orientations $bank]
  }
}

# Latency table in the middle, above lanes 3 and 4
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set table_width [microns [[$inst getMaster] getWidth]]
    set x [snap [expr {[lane_boundary 3] - $table_width / 2.0}] $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation R0
  }
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [expr {[$master getName] eq "pmr_lane" ? $lane_halo : $macro_halo}]
  set margin [expr {round($halo * $dbu)}]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

check_macros

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# South: each lane port goes straight below the lane pin that it feeds
set south_pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx|tx)_} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "pmr_lane"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical \
      -location [list $x 0] -pin_size [list 0.024 $south_pin_length] -force_to_die_boundary
    incr south_pins
    break
  }
}
puts "south pins placed under their lanes: $south_pins"

# core_clk enters at the centre of the north edge, and scan_en, which also
# reaches every lane, beside it
place_pin -pin_name core_clk -layer $pin_layer_vertical \
  -location [list [expr {$die_width / 2.0}] $die_height] -pin_size {0.024 0.384} -force_to_die_boundary
place_pin -pin_name scan_en -layer $pin_layer_vertical \
  -location [list [expr {$die_width / 2.0 + $pin_distance * 4}] $die_height] -pin_size {0.024 0.384} -force_to_die_boundary

# Scan pins: each lane's chains above the lane, the top's own chains in
# order over the middle of the north edge, where the control core lies
set index 0
foreach item $lanes {
  set start [expr {$lane_x0 + $index * $lane_pitch}]
  set end [expr {$start + $lane_width}]
  set first [expr {$index * $lane_chains}]
  set names {}
  for {set chain $first} {$chain < $first + $lane_chains} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -region top:$start-$end -pin_names [get_ports $names]
  incr index
}
set span_start [expr {[lindex $scan_pin_span 0] * $die_width}]
set span_width [expr {([lindex $scan_pin_span 1] - [lindex $scan_pin_span 0]) * $die_width}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [expr {$span_start + $span_width * $chain / $scan_chains}]
  set end [expr {$span_start + $span_width * ($chain + 1) / $scan_chains}]
  set port_index [expr {$chain + $scan_chain_offset}]
  set_io_pin_constraint -region top:$start-$end \
    -pin_names [get_ports "scan_in\[$port_index\] scan_out\[$port_index\]"]
}

set_io_pin_constraint -region left:* -pin_names [get_ports $west_pins]
set_io_pin_constraint -region top:*  -pin_names [get_ports $north_pins]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance

# ---------------------------------------------------------------------------
# Taps and power grid
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/pdn_top.tcl

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------------------

check_supplies
check_macros
report_design_area

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
