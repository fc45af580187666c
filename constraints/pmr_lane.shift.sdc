# ===========================================================================
# pmr_lane.shift.sdc : byte lane, scan shift
# ===========================================================================

# Times in ps, loads in fF
set period 10000

# ===========================================================================
# Clocks
# ===========================================================================

# scan_clk
create_clock -name scan_clk -period $period [get_ports scan_clk]

# tx_clk follows scan_clk through the tx clock gate in shift
create_generated_clock -name tx_clk -source [get_ports scan_clk] -divide_by 1 [get_ports tx_clk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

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
