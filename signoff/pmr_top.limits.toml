# Ariege-PMR top: the specification's limits

kind = "block"
kit  = "asap7"

# planned size 17,000 placed cells of the top's own; the bar is twice that
cells = 34000

[limits]
ir_drop_pct = 2.0        # the top's share of the 3% static drop; each lane holds 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5 }

# Clocks: 1.067 GHz is a period of 0.937 ns
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name      = "core_clk"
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
name      = "apb_clk"
modes     = ["func"]
period_ns = 10.0

[[timing.clock]]
name      = "scan_clk"
modes     = ["shift"]
period_ns = 10.0

# Ports: lane rx window at the pins, against each lane's rx clock
[[timing.port]]
name     = ["rx_dq*", "rx_dbi_n*", "rx_crc*", "rx_frame*"]
modes    = ["func"]
input_ns = [0.070, 0.420]
against  = "pin"

# Ports: lane tx data and valid within 40 ps of each forwarded tx clock's rising edge
[[timing.port]]
name      = ["tx_dq*", "tx_dbi_n*", "tx_valid*"]
modes     = ["func"]
output_ns = [0.040, -0.040]
against   = "pin"

# Ports: command input and response output, west edge, core_clk
[[timing.port]]
name     = ["cmd_*"]
modes    = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = ["rsp_*"]
modes     = ["func"]
output_ns = [0.0, 0.420]

# Ports: APB3, north edge, apb_clk
[[timing.port]]
name      = ["apb_p*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads for every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, SEND latency and power-fail flush, as the testbench measures them
[[goal]]
figure = "bench_write_burst_cycles"
max    = 2.0

[[goal]]
figure = "bench_read_burst_cycles"
max    = 2.0

# The bus rate holds in every run that measures it, at any write latency
[[goal]]
figure = "bench_max_write_burst_cycles"
max    = 2.0

[[goal]]
figure = "bench_max_read_burst_cycles"
max    = 2.0

[[goal]]
figure = "bench_max_send_cycles"
max    = 8

[[goal]]
figure = "bench_max_flush_cycles"
max    = 64

# Outline frozen with the RTL: eight lanes in a row with 10.8 um channels, 824.256 x 190.080 um
[[goal]]
figure = "die_area_um2"
max    = 156675
