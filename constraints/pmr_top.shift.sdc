# ===========================================================================
# pmr_top.shift.sdc : top level, scan shift
# ===========================================================================

# Times in ps, loads in fF
set period 10000

# ===========================================================================
# Clocks
# ===========================================================================

# scan_clk
create_clock -name scan_clk -period $period [get_ports scan_clk]

# Each tx_clk follows scan_clk through its lane's tx clock branch and tx
# clock gate in shift
foreach lane {0 1 2 3 4 5 6 7} {
  create_generated_clock -name tx_clk_$lane -source [get_ports scan_clk] -divide_by 1 [get_ports "tx_clk\[$lane\]"]
}

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Every flop on scan_clk and shifting, resets held off by scan_mode
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clocks low and the resets released. The
# lane views know only their functional clocks, so the lanes' own chains
# are timed in the lane's shift mode, not here.
set_case_analysis 0 [get_ports {core_clk apb_clk rx_clk*}]
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n rx_rst_n*}]

# ===========================================================================
# Environment
# ===========================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so they carry twice the derate
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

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

set data_inputs  [get_ports {cmd_* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* rx_dq* rx_dbi_n* rx_crc* rx_frame*}]
set data_outputs [get_ports {rsp_* pwr_flush_done apb_prdata* apb_pready apb_pslverr tx_dq* tx_dbi_n* tx_valid*}]
set_input_delay  {*}[at_mean_arrival scan_clk] -max $tester $data_inputs
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $tester $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $data_outputs

# pwr_fail stays asynchronous to the tester as well
set_max_delay -ignore_clock_latency $period -from [get_ports pwr_fail]
set_false_path -hold -from [get_ports pwr_fail]
