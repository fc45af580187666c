# ===========================================================================
# pmr_top.shift.sdc : delivered shift constraints, cut down for the self-test
# ===========================================================================

set period 10000
create_clock -name scan_clk -period $period [get_ports scan_clk]

# Port budgets count from the register clock pin nearest each clock's
# mean arrival in the routed layout, found at SS and FF together
set scan_clk_reference [get_pins {u_media.return_index_q[2]$_DFF_P_/CLK}]

set tester [expr {round(0.40 * $period)}]
set_input_delay  -clock scan_clk -reference_pin $scan_clk_reference -max $tester [get_ports scan_in*]
set_input_delay  -clock scan_clk -reference_pin $scan_clk_reference -min 0 [get_ports scan_in*]
set_output_delay -clock scan_clk -reference_pin $scan_clk_reference -max $tester [get_ports scan_out*]
set_output_delay -clock scan_clk -reference_pin $scan_clk_reference -min 0 [get_ports scan_out*]
