# ===========================================================================
# pmr_top.func.sdc : top level, functional mode
# ===========================================================================

# Times in ps, loads in fF
set period 937
set lanes  {0 1 2 3 4 5 6 7}

# Bit names of one lane's slice of a lane bus
proc lane_bits {name lane width} {
  set bits {}
  for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ===========================================================================
# Clocks
# ===========================================================================

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]

# rx_clk_0 to rx_clk_7
foreach lane $lanes {
  create_clock -name rx_clk_$lane -period $period [get_ports "rx_clk\[$lane\]"]
}

# tx_clk_0 to tx_clk_7
# Each forwarded clock is core_clk through its lane's tx clock branch and
# tx clock gate, defined on the port so that the PHY's window is judged at
# the pin.
foreach lane $lanes {
  create_generated_clock -name tx_clk_$lane -source [get_ports core_clk] -divide_by 1 [get_ports "tx_clk\[$lane\]"]
}

# Before the tree is built the forwarded clocks have no insertion at the
# pins. Each unshared branch is taken at its budget of 110 ps, so
# that placement judges the tx window. The built tree replaces the estimate.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  foreach lane $lanes {
    set_clock_latency -source 110 [get_clocks tx_clk_$lane]
  }
}

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Functional clocks through every clock mux
set_case_analysis 0 [get_ports scan_mode]

# The tester holds scan_clk low outside test. The lane views take it as a
# clock pin, since the views serve shift mode too.
set_case_analysis 0 [get_ports scan_clk]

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
# Command and response (core_clk, west edge)
# ===========================================================================

set command_inputs    [get_ports cmd_*]
set response_outputs  [get_ports {rsp_* pwr_flush_done}]
set_input_delay  {*}[at_mean_arrival core_clk] -max 450 $command_inputs
set_input_delay  {*}[at_mean_arrival core_clk] -min 0   $command_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 420 $response_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0   $response_outputs

# pwr_fail is asynchronous and ends at its synchronizer's first stage
set_max_delay -ignore_clock_latency $period -from [get_ports pwr_fail]
set_false_path -hold -from [get_ports pwr_fail]

# ===========================================================================
# APB3 (apb_clk, north edge)
# ===========================================================================

set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}[at_mean_arrival apb_clk] -max 5000 $apb_inputs
set_input_delay  {*}[at_mean_arrival apb_clk] -min 0    $apb_inputs
set_output_delay {*}[at_mean_arrival apb_clk] -max 5000 $apb_outputs
set_output_delay {*}[at_mean_arrival apb_clk] -min 0    $apb_outputs

# The request and acknowledge cross through synchronizers while address and
# data are held. A core period bounds every path, and hold does not apply.
set_max_delay -ignore_clock_latency $period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ===========================================================================
# Lane rx and tx (rx_clk_i and tx_clk_i, south edge)
# ===========================================================================

foreach lane $lanes {
  set rx_inputs [get_ports [concat \
    [lane_bits rx_dq    $lane 32] \
    [lane_bits rx_dbi_n $lane 4] \
    [lane_bits rx_crc   $lane 4] \
    [lane_bits rx_frame $lane 4]]]
  set_input_delay -clock rx_clk_$lane -max 420 $rx_inputs
  set_input_delay -clock rx_clk_$lane -min 70  $rx_inputs

  set tx_outputs [get_ports [concat \
    [lane_bits tx_dq    $lane 32] \
    [lane_bits tx_dbi_n $lane 4] \
    "tx_valid\[$lane\]"]]
  set_output_delay -clock tx_clk_$lane -max -40 $tx_outputs
  set_output_delay -clock tx_clk_$lane -min  40 $tx_outputs
}

# Data and each tx_clk leave on the same core_clk edge and the PHY compares
# them there, so setup and hold are both checked on the launching edge.
# The testbench's tx edge check asserts that tx data change only with a
# rising edge of their own tx_clk.
set tx_all [get_ports {tx_dq* tx_dbi_n* tx_valid*}]
set_multicycle_path  0 -setup -to $tx_all
set_multicycle_path -1 -hold  -to $tx_all

# ===========================================================================
# Resets
# ===========================================================================

# Raw resets are asynchronous and end at reset synchronizers, the lanes'
# included. A one-period bound keeps their assertion skew inside a cycle.
set raw_resets [get_ports {core_rst_n apb_rst_n rx_rst_n*}]
set_max_delay -ignore_clock_latency $period -from $raw_resets
set_false_path -hold -from $raw_resets

# The lane views check their raw reset pins against the lane's clocks, and
# a check needs a clocked start. Each reset is launched by its own domain's
# clock, and the bound above still replaces the setup requirement.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk  0 [get_ports apb_rst_n]
foreach lane $lanes {
  set_input_delay -clock rx_clk_$lane 0 [get_ports "rx_rst_n\[$lane\]"]
}

# ===========================================================================
# Scan ports (core_clk)
# ===========================================================================

# scan_en is low in functional operation, but it stays timed here so that
# the chain paths get hold repair. The tester keeps 10% of the period,
# which leaves room for scan_en to cross the die.
set tester [expr {round(0.10 * $period)}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}[at_mean_arrival core_clk] -max $tester $scan_inputs
set_input_delay  {*}[at_mean_arrival core_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $tester [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_out*]

# scan_en changes only while scan_mode puts every flop on scan_clk, so its
# path into a lane's rx_clk flops is never taken on rx_clk. It is bounded by
# one scan_clk period, the time that the tester gives it to settle, and
# shift mode times it against scan_clk.
set scan_period 10000
foreach lane $lanes {
  set_max_delay -ignore_clock_latency $scan_period -from [get_ports scan_en] -to [get_clocks rx_clk_$lane]
}
