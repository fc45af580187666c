# ===========================================================================
# pmr_top.toml : top level sign-off configuration
# ===========================================================================

include = "signoff/pmr_top.limits.toml"
design  = "designs/pmr_top.json"
patience = 3

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pmr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pmr_top.shift.sdc"]

# ===========================================================================
# Port budgets of the top's own
# ===========================================================================

# pwr_flush_done is timed as a response output
[[timing.port]]
name      = "pwr_flush_done"
modes     = ["func"]
output_ns = [0.0, 0.420]

# Scan ports in functional mode give the tester 10% of the period
[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.094]
output_ns = [0.0, 0.094]

# In shift the tester takes 40% of the scan_clk period on every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[macro]]
name = "pmr_lane"
lef  = "build/lane/pmr_lane.lef"
gds  = "build/lane/final.gds"
lib  = { slow = "build/lane/pmr_lane_ss.lib", typical = "build/lane/pmr_lane_tt.lib", fast = "build/lane/pmr_lane_ff.lib" }

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join chain segments of different clocks"

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
modes  = ["func"]
reason = "scan_out carries chain data only in shift, and in functional mode the last flop of a chain, of whichever clock, reaches it"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_fail"]
reason = "power-fail is an outside level, taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.request*", "u_csr.answer_valid*"]
reason = "the APB request and the core's answer are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.hold_*", "u_csr.answer_error*", "u_csr.answer_data*"]
reason = "address, write data and the answer are held while the request or the answer crosses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2*", "u_apb_reset_sync.stage2*"]
reason = "each domain's synchronized reset tells the other side of the handshake that it is up"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n*"]
to     = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n"]
reason = "each lane takes its raw resets into reset synchronizers of its own, which the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
reason = "raw resets reach only their reset synchronizers"

# ===========================================================================
# Project faults
# ===========================================================================

# The tx multicycle of the constraints rests on the testbench's tx edge check
[[fault]]
patch = "tests/faults/tx_clock_stopped.patch"
fails = "bench"

# ===========================================================================
# Files
# ===========================================================================

[files]
synth = "build/top/synth.v"
def   = "build/top/place.def"
gds   = "build/top/final.gds"
