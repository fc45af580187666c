# ===========================================================================
# pmr_lane.func.sdc : byte lane, functional mode
# ===========================================================================

# Times in ps, loads in fF
set period 937

# The planned offset of core_clk_tx after core_clk at the lane's pins, for
# each corner: the lane's own core_clk insertion to its registers, less the
# tx group's own buffer, so that the tx group sits at the arrival of the
# lane's other sinks. Sign-off names
# the corner; the flow's sessions of one corner name it in CORNER, and a
# session with several corners takes the slow one.
set tx_offsets {SS 149 TT 111 FF 91}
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

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]

# core_clk_tx
# The tx group (the launch registers and the tx clock gate) takes core_clk on
# a pin of its own, core_clk_tx, that the top drives from the leaf of this
# lane's core_clk pin through its shift mux and a delay of its own
# (specification, tx launch clock pin). It is the same clock, named apart so
# that the lane's timing views keep the tx arcs on this pin and the north
# arcs on core_clk. For the lane's own timing it arrives the planned offset
# after core_clk; the views are written without the offset, which the top's
# own tree delivers. Before the tree is built every sink is ideal and the
# offset is left out.
create_clock -name core_clk_tx -period $period [get_ports core_clk_tx]
set tx_offset_applies [expr {[info exists ::clock_tree_built] && $::clock_tree_built
                             && !([info exists ::pmr_lane_view] && $::pmr_lane_view)}]
if {$tx_offset_applies} {
  set_clock_latency -source $tx_offset [get_clocks core_clk_tx]
}

# rx_clk
create_clock -name rx_clk -period $period [get_ports rx_clk]

# tx_clk
# The forwarded clock is core_clk_tx after the tx clock gate, defined on the
# port so that the PHY's window is judged at the pin.
create_generated_clock -name tx_clk -source [get_ports core_clk_tx] -master_clock core_clk_tx \
  -divide_by 1 [get_ports tx_clk]

# Before the tree is built the forwarded clock has no insertion at the pin.
# Its unshared branch is taken at its budget of 110 ps, so that
# placement judges the tx window. The built tree replaces the estimate.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 110 [get_clocks tx_clk]
}

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The top's 5% derates on its offset bear on the paths from core_clk into
# the tx group, which take them as added uncertainty. (A source latency
# with early and late bounds would also come off the tx window, whose data
# and forwarded clock share the offset, since the timer credits no common
# path on a source latency.)
if {$tx_offset_applies} {
  set_clock_uncertainty -setup [expr {30 + 0.05 * $tx_offset}] -from [get_clocks core_clk] -to [get_clocks core_clk_tx]
  set_clock_uncertainty -hold  [expr {10 + 0.05 * $tx_offset}] -from [get_clocks core_clk] -to [get_clocks core_clk_tx]
}

# Functional clocks through both clock muxes
set_case_analysis 0 [get_ports scan_mode]

# ===========================================================================
# Environment
# ===========================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

source /opt/signoff/sdc.tcl

# ===========================================================================
# rx interface (rx_clk, south edge)
# ===========================================================================

set rx_inputs [get_ports {rx_dq* rx_dbi_n* rx_crc* rx_frame*}]
set_input_delay -clock rx_clk -max 420 $rx_inputs
set_input_delay -clock rx_clk -min 70  $rx_inputs

# ===========================================================================
# tx interface (tx_clk, south edge)
# ===========================================================================

# Data may change from 40 ps before to 40 ps after the tx_clk edge at the pin
set tx_outputs [get_ports {tx_dq* tx_dbi_n* tx_valid}]
set_output_delay -clock tx_clk -max -40 $tx_outputs
set_output_delay -clock tx_clk -min  40 $tx_outputs

# Data and tx_clk leave on the same core_clk edge and the PHY compares them
# there, so setup and hold are both checked on the launching edge.
# The testbench's tx edge check asserts that tx data change only with a
# rising edge of their own tx_clk.
set_multicycle_path  0 -setup -to $tx_outputs
set_multicycle_path -1 -hold  -to $tx_outputs

# ===========================================================================
# North interface (core_clk, registered on both sides)
# ===========================================================================

# The top's registers get 60% of the period and the lane the rest
set north_outside [expr {round(0.60 * $period)}]
set north_inputs  [get_ports {wr_push wr_entry* wr_wlat* dr_valid dr_entry* dr_beat rd_* fw_* sd_* tr_start tr_measure}]
set north_outputs [get_ports {wr_rpt_* wr_extra dr_data* tr_locked tr_trained tr_slip* tr_delay*}]
set_input_delay  {*}[at_mean_arrival core_clk] -max $north_outside $north_inputs
set_input_delay  {*}[at_mean_arrival core_clk] -min 0 $north_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $north_outside $north_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $north_outputs

# ===========================================================================
# Crossings between rx_clk and core_clk
# ===========================================================================

# The FIFO's Gray write pointer and words, the training status and the
# reset handshakes cross here. A one-period bound keeps the pointer bits
# within a cycle of each other, and hold has no meaning across the domains.
set_max_delay -ignore_clock_latency $period -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ===========================================================================
# Resets
# ===========================================================================

# Raw resets are asynchronous and end at reset synchronizers. A one-period
# bound keeps their assertion skew inside a cycle, and hold does not apply.
set raw_resets [get_ports {core_rst_n rx_rst_n}]
set_max_delay -ignore_clock_latency $period -from $raw_resets
set_false_path -hold -from $raw_resets

# ===========================================================================
# Scan ports (core_clk)
# ===========================================================================

# scan_en is low in functional operation, but it stays timed here so that
# the chain paths get hold repair. Half the period lies outside the lane,
# the tester's 10% and the top's route across the die.
set scan_outside [expr {round(0.50 * $period)}]
set scan_inputs  [get_ports {scan_en scan_in*}]
set_input_delay  {*}[at_mean_arrival core_clk] -max $scan_outside $scan_inputs
set_input_delay  {*}[at_mean_arrival core_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $scan_outside [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_out*]
