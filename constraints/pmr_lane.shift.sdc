# ===========================================================================
# pmr_lane.shift.sdc : byte lane, scan shift
# ===========================================================================

# Times in ps, loads in fF
set period 10000

# The planned offset of core_clk_tx after scan_clk at the lane's pins, for
# each corner: the lane's own scan_clk insertion to its registers, less the
# tx group's own buffer, so that the tx group sits at the arrival of the
# lane's other sinks. It exceeds the functional offset by the lane's scan_clk
# tree, which the top adds ahead of its mux's scan input. Sign-off names the
# corner; the flow's sessions of one corner name it in CORNER, and a session
# with several corners takes the slow one.
set tx_offsets {SS 161 TT 118 FF 95}
set tx_corner SS
if {[info exists ::SIGNOFF_CORNER]} {
  set tx_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set tx_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(CORNER)] && $::env(CORNER) ne ""
          && !([info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1)} {
  set tx_corner $::env(CORNER)
}
set tx_offset [dict get $tx_offsets [string toupper $tx_corner]]

# ===========================================================================
# Clocks
# ===========================================================================

# scan_clk
create_clock -name scan_clk -period $period [get_ports scan_clk]

# scan_clk_tx
# In shift the top's mux gives the tx group's pin, core_clk_tx, scan_clk from
# the leaf of this lane's scan_clk pin, through its delays. It is the same
# clock, named apart as in functional mode, and arrives the planned offset
# after scan_clk.
create_clock -name scan_clk_tx -period $period [get_ports core_clk_tx]
set_clock_latency -source $tx_offset [get_clocks scan_clk_tx]

# tx_clk follows scan_clk through the tx clock gate in shift
create_generated_clock -name tx_clk -source [get_ports core_clk_tx] -master_clock scan_clk_tx \
  -divide_by 1 [get_ports tx_clk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The top's 5% derates on its offset bear on the paths from scan_clk into
# the tx group, which take them as added uncertainty
set_clock_uncertainty -setup [expr {30 + 0.05 * $tx_offset}] -from [get_clocks scan_clk] -to [get_clocks scan_clk_tx]
set_clock_uncertainty -hold  [expr {10 + 0.05 * $tx_offset}] -from [get_clocks scan_clk] -to [get_clocks scan_clk_tx]

# Every flop on scan_clk and shifting, resets held off by scan_mode
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ===========================================================================
# Environment
# ===========================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

source /opt/signoff/sdc.tcl

# ===========================================================================
# Scan chains (scan_clk)
# ===========================================================================

# The tester gets 40% of the shift period on each side
set tester [expr {round(0.40 * $period)}]
set_input_delay  {*}[at_mean_arrival scan_clk] -max $tester [get_ports scan_in*]
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max $tester [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]

# ===========================================================================
# Functional ports (held by the tester)
# ===========================================================================

set data_inputs  [get_ports {rx_dq* rx_dbi_n* rx_crc* rx_frame* wr_push wr_entry* wr_wlat* dr_valid dr_entry* dr_beat rd_* fw_* sd_* tr_start tr_measure}]
set data_outputs [get_ports {tx_dq* tx_dbi_n* tx_valid wr_rpt_* wr_extra dr_data* tr_locked tr_trained tr_slip* tr_delay*}]
set_input_delay  {*}[at_mean_arrival scan_clk] -max $tester $data_inputs
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $tester $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $data_outputs
