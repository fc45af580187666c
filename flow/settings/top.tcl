# ===========================================================================
# top.tcl : layout settings of the top
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set design_top          pmr_top
set die_height          190.08
set edge_margin         12.96
set core_margin         1.08
set port_strip          3.24
set lane_channel        10.8
set lane_halo           1.08
set min_routing_layer   M2
set max_routing_layer   M7
set tap_distance        25

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Media clusters: height of the macro row above the lane row, the channel
# that two facing pin edges share, and the gap between two macro backs
set macro_row_gap       19.44
set macro_pin_channel   12.0
set macro_back_gap      4.0
set macro_halo          2.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_distance       0.432
set south_pin_length     0.384
set west_pins  {cmd_* rsp_* pwr_*}
set north_pins {apb_* core_rst_n apb_clk apb_rst_n scan_clk scan_mode scan_en}
set scan_pin_span {0.35 0.65}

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
set m7_strap_width      0.544
set m7_strap_spacing    0.192
set m7_strap_pitch      10.8
set m7_strap_offset     2.0
set m8_strap_width      1.6
set m8_strap_spacing    1.0
set m8_strap_pitch      21.6
set m8_strap_offset     4.0
set m9_strap_width      1.6
set m9_strap_spacing    1.0
set m9_strap_pitch      21.6
set m9_strap_offset     4.0
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains         8
set scan_chain_offset   32
set lane_chains         4
set scan_buffer         BUFx4_ASAP7_75t_R
set scan_en_tile        15.0
set scan_en_buffer      BUFx6f_ASAP7_75t_R
set scan_en_fanout      40
set scan_en_spine_buffer BUFx12f_ASAP7_75t_L
set scan_en_root_buffer BUFx16f_ASAP7_75t_L
set scan_en_spine_spacing 80.0
set lockup_latch        DLLx1_ASAP7_75t_R
set scan_band           4.32

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density       0.60
set tx_port_patterns    {tx_dq* tx_dbi_n* tx_valid* tx_clk*}
set tx_port_vt         SL
set setup_margin        0.0

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set clock_wire_layer    M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_cluster_size  24
set clock_max_skew      40
set scan_clock_period   10000
set trunk_layers        M6-M7

# Balance across the hierarchy (clock_balance.tcl): delay buffers ahead of
# an early group's feed, each chosen to bring its late arrival nearest the
# target, until it is within the tolerance. A leaf that drives a lane pin
# stays at BUFx6f or stronger, since a BUFx4 leaf gave the pin a 35.2 ps
# edge against the lane's 35 ps condition.
set clock_balance_view        pmr_lane_*.lib
set clock_balance_view_pins   {core_clk scan_clk core_clk_tx}
set clock_balance_view_derate {0.95 1.05}
set clock_balance_buffers     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_balance_trim        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_balance_trim_leaf   {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_balance_tolerance   4.0
set clock_balance_max_buffers 8
set clock_balance_pin_slew    30.0
set clock_leaf_span           40.0
set clock_balance_rounds      2

# Routed arrival less the arrival on global routing at the cts stage, late,
# at SS, by group: core_clk, then scan_clk. The windows are read with them
# added. The figures move with the placement, so after a change of the
# netlist they are measured again with make clock-route-shift on a build
# of that netlist and corrected once.
set clock_balance_route_shift {
  top   -18.4
  lane0 -52.5  lane1 -51.9  lane2 -54.9  lane3 -52.4
  lane4 -32.6  lane5 -31.9  lane6 -35.5  lane7 -33.1
}
set clock_balance_route_shift_scan {
  top   -37.3
  lane0 -59.8  lane1 -57.8  lane2 -58.2  lane3 -57.7
  lane4 -48.1  lane5 -47.9  lane6 -70.3  lane7 -76.2
}
set clock_balance_scan_pin    B1
set clock_balance_muxes       {u_core_clock_mux.u_select clone_*_u_core_clock_mux_u_select}
set clock_balance_scan_muxes  {u_apb_clock_mux.u_select clone_*_u_apb_clock_mux_u_select}

# Each lane's tx clock branch (tx_branch.tcl): from the leaf of the lane's
# core_clk pin through its mux, down the channel east of the lane, to a
# buffer in the south strip under the lane's core_clk_tx pin. The targets
# are the lane's planned offsets at SS (its constraints), functional and
# in shift. The branches are set on placement's wire estimate, and routing
# was seen to make them 15 ps faster (19 in shift), so they are aimed that
# much higher.
set tx_branch_lanes          8
set tx_branch_mux            u_tx_clock_mux%d.u_select
set tx_branch_func_pin       A1
set tx_branch_scan_pin       B1
set tx_branch_select_pin     A2
set tx_branch_out_pin        Y
set tx_branch_pin            core_clk_tx
set tx_branch_channel_offset 5.4
set tx_branch_strip_y        2.7
set tx_branch_buffers        {BUFx12f_ASAP7_75t_L 60.0 BUFx8_ASAP7_75t_L 45.0 BUFx6f_ASAP7_75t_L 40.0 BUFx4_ASAP7_75t_L 30.0}
set tx_branch_first_choices  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tx_branch_target         149.0
set tx_branch_route_shift    15.0
set tx_branch_step           20.0
set tx_branch_max_buffers    12
set tx_branch_shift_buffer   BUFx2_ASAP7_75t_L
set tx_branch_shift_choices  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tx_branch_shift_target   161.0
set tx_branch_shift_route_shift 19.0
set tx_branch_shift_align   25.0
set tx_branch_shift_slow_choices {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}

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
# Routed repair
# ---------------------------------------------------------------------------

set eco_rounds          3
set eco_hold_margin     3.0

# ---------------------------------------------------------------------------
# tx deskew
# ---------------------------------------------------------------------------

# Each option replaces a bit's BUFx3 SLVT port buffer, with the change in
# ps that it makes to the bit's setup and hold slack at SS and then at FF.
# The changes were measured by flat timing of the step A layout of release
# 1.1, with each lane's 37 port buffers given one option, and are taken at
# the less favourable end of the lane (run record top-deskew-01).
set tx_deskew_options {
  {BUFx2_ASAP7_75t_SL   -3.9  3.9  -2.1  1.8}
  {BUFx3_ASAP7_75t_L    -4.7  3.7  -1.5  1.3}
  {BUFx4_ASAP7_75t_SL   -7.1  4.8  -3.9  3.5}
  {BUFx5_ASAP7_75t_L    -8.0  4.9  -3.0  2.8}
  {BUFx4_ASAP7_75t_L   -13.4  9.2  -5.5  5.2}
  {BUFx4f_ASAP7_75t_SL   1.0 -1.4   0.4 -0.6}
  {BUFx6f_ASAP7_75t_SL   2.9 -3.3   1.3 -1.4}
}
set tx_deskew_least 0.3

# The lane views read the tx window below flat timing by the view model and
# the tx launch clock pin's buffer, which both branches share inside the
# lane and no view credits: setup and hold at SS, then at FF, measured on
# the first layout with the pin (views +1.2 / +0.3 and +2.6 / +14.8 ps
# against flat +5.5 / +4.7 and +5.0 / +17.3 ps).
set tx_deskew_view_model {4.3 4.4 2.4 2.5}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The spread groups take the lane's group (see lane.tcl), about 1% of the
# cells outside the control core. The ten groups of the control core sit
# at its flops on ungated leaves behind the core clock mux and take
# spare_core_mix, which make spare-demand derives from the cones of ECO 1
# and ECO 2 and checks against this list.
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
set spare_core_mix {
  SDFHx1_ASAP7_75t_R  3
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R  3
  INVx1_ASAP7_75t_R   7
  AND2x2_ASAP7_75t_R  6
  OR2x2_ASAP7_75t_R   5
  AO21x1_ASAP7_75t_R  5
  OA21x2_ASAP7_75t_R  2
  XOR2x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R  3
  BUFx2_ASAP7_75t_R   2
  BUFx4_ASAP7_75t_R   2
}
set spare_tie_low          TIELOx1_ASAP7_75t_R
set spare_tie_high         TIEHIx1_ASAP7_75t_R
set spare_tie_high_masters {NAND2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R}
set spare_core_groups      10
set spare_core_cells       {u_csr.* u_tracker.* u_wpq_tags.* rpt_* held_q* trained_q* locked_q* extra_q* settle_count*}
set spare_clock_source     u_core_clock_mux.u_select
set spare_spread_groups    6
set spare_band             21.6

# Clear of the lane row, its channels and the tx port strip under it, where
# the tx branches and the deskew stage build
set spare_keepout_cells    {u_lane*}
set spare_keepout_ports    {}
set spare_keepout_margin   2.0
