# ===========================================================================
# lane.tcl : layout settings of the byte lane
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set design_top          pmr_lane
set core_utilization    0.555
set core_aspect         0.5
set core_margin         1.08
set lane_core_size      {88.182 44.280}
set min_routing_layer   M2
set max_routing_layer   M6
set tap_distance        25

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_layer_vertical  M5
set pin_layer_horizontal M4
set pin_distance        0.432

# South edge: rx group in the west half, tx group in the east half
set rx_pins  {rx_clk rx_rst_n rx_dq* rx_dbi_n* rx_crc* rx_frame*}
set tx_pins  {tx_clk tx_dq* tx_dbi_n* tx_valid}
set tx_launch_clock_pin core_clk_tx
set rx_span  {0.08 0.46}
set tx_span  {0.54 0.92}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width          0.018
set rail_pitch          0.54
set m5_strap_width      0.12
set m5_strap_spacing    0.072
set m5_strap_pitch      5.4
set m5_strap_offset     0.30
set m6_strap_width      0.288
set m6_strap_spacing    0.096
set m6_strap_pitch      5.4
set m6_strap_offset     0.513

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains         4
set scan_chain_offset   0
set scan_buffer         BUFx4_ASAP7_75t_R
set scan_en_tile        11.0
set scan_en_buffer      BUFx6f_ASAP7_75t_R
set scan_en_fanout      40
set lockup_latch        DLLx1_ASAP7_75t_R
set scan_band           4.32

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density       0.68
set setup_margin        0.0

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set clock_wire_layer    M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_cluster_size  24
set clock_max_skew      40

# Early leaves (clock_balance.tcl): delay ahead of every leaf whose earliest
# register lies more than the span before the latest, read on global routing
set clock_leaf_span           30.0
set clock_balance_buffers     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_balance_trim        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_balance_trim_leaf   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_balance_tolerance   3.0
set clock_balance_max_buffers 4
set scan_clock_period   10000
set tx_data_ports       {^(tx_dq|tx_dbi_n|tx_valid)}
set tx_clock_port       tx_clk
set tx_path_group       tx_clk
set tx_leaf_buffer      BUFx12f_ASAP7_75t_L
set tx_pin_buffer       BUFx16f_ASAP7_75t_SL
set tx_delay_buffer     BUFx2_ASAP7_75t_R
set tx_delay_choices    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set tx_balance_step     15.0
set tx_route_shift      5.0
set tx_port_choices     {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL}
set tx_fast_vt          SL
set tx_max_delays       8
set tx_balance_flavours {SL L}
set tx_balance_delay_flavours {R L SL}

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------

set hold_margin         5.0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set min_clock_layer     M4
set routing_adjustment  0.25
set fill_cells          {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# One group: two scan flops of the design's own master, the hold buffer of
# repair (BUFx2), gates for small cones, and AO22 as the two-input mux
# (with a spare inverter on its select), since the kit's mux is xp only
set spare_mix {
  SDFHx1_ASAP7_75t_R  2
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R  3
  INVx1_ASAP7_75t_R   3
  AND2x2_ASAP7_75t_R  1
  OR2x2_ASAP7_75t_R   1
  AO21x1_ASAP7_75t_R  1
  OA21x2_ASAP7_75t_R  1
  XOR2x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R  1
  BUFx2_ASAP7_75t_R   2
  BUFx4_ASAP7_75t_R   1
}
set spare_tie_low          TIELOx1_ASAP7_75t_R
set spare_tie_high         TIEHIx1_ASAP7_75t_R
set spare_tie_high_masters {NAND2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R}
set spare_core_groups      0
set spare_core_cells       {}
set spare_clock_source     u_core_clock_mux.u_select
set spare_spread_groups    5
set spare_band             10.8

# Clear of the tx launch flops, the tx ports and what tx_leaf and
# tx_balance build between them
set spare_keepout_cells    {}
set spare_keepout_ports    {^(tx_dq|tx_dbi_n|tx_valid|tx_clk)}
set spare_keepout_margin   3.0
