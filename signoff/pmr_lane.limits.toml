# Ariege-PMR byte lane: the specification's limits

kind = "block"
kit  = "asap7"

# planned size 23,000 placed cells; the bar is twice that
cells = 46000

[limits]
ir_drop_pct = 1.0        # the lane's share of the 3% static drop; the top holds 2.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks: 1.067 GHz is a period of 0.937 ns
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name      = "core_clk"
modes     = ["func"]
period_ns = 0.937

[[timing.clock]]
name      = "core_clk_tx"
modes     = ["func"]
period_ns = 0.937

[[timing.clock]]
name      = "rx_clk*"
modes     = ["func"]
period_ns = 0.937

[[timing.clock]]
name      = "tx_clk*"
modes     = ["func"]
period_ns = 0.937

[[timing.clock]]
name      = "scan_clk"
modes     = ["shift"]
period_ns = 10.0

# Ports: rx window at the pins, against the lane's rx clock
[[timing.port]]
name     = ["rx_dq*", "rx_dbi_n*", "rx_crc*", "rx_frame*"]
modes    = ["func"]
input_ns = [0.070, 0.420]
against  = "pin"

# Ports: tx data and valid within 40 ps of the forwarded tx clock's rising edge
[[timing.port]]
name      = ["tx_dq*", "tx_dbi_n*", "tx_valid*"]
modes     = ["func"]
output_ns = [0.040, -0.040]
against   = "pin"

# Drivers and loads for every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline frozen with the RTL: the 2:1 lane at 58% utilization, 90.342 x 46.440 um
[[goal]]
figure = "die_area_um2"
max    = 4195.5
