# ===========================================================================
# pmr_lane.toml : byte lane sign-off configuration
# ===========================================================================

include = "signoff/pmr_lane.limits.toml"
design  = "designs/pmr_lane.json"

# core_clk_tx is core_clk (scan_clk_tx is scan_clk in shift) on the tx
# group's own pin, driven by the top from the leaf of the lane's core_clk
# (scan_clk) pin: one clock of a fixed phase, named apart so that the lane's
# timing views keep the tx arcs on that pin
related_clocks = [["core_clk", "core_clk_tx"], ["scan_clk", "scan_clk_tx"]]

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pmr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pmr_lane.shift.sdc"]

# ===========================================================================
# Clocks of the lane's own
# ===========================================================================

# scan_clk_tx is scan_clk on the tx group's own pin in shift (the top's mux
# gives that pin scan_clk): the specification's shift period of scan_clk
[[timing.clock]]
name      = "scan_clk_tx"
modes     = ["shift"]
period_ns = 10.0

# ===========================================================================
# Port budgets of the lane's own
# ===========================================================================

# North ports face the top's registers, which take 60% of the period
[[timing.port]]
name      = ["wr_*", "dr_*", "rd_*", "fw_*", "sd_*", "tr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.562]
output_ns = [0.0, 0.562]

# Scan ports in functional mode leave half the period to the tester and the top
[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.468]
output_ns = [0.0, 0.468]

# In shift the tester takes 40% of the scan_clk period on every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
from   = ["u_fifo.write_gray*"]
reason = "the FIFO's write pointer crosses to core_clk in Gray code through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.storage*"]
reason = "FIFO words are read two or more cycles after the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.locked*", "u_wpq.restart_toggle*"]
reason = "training status and the restart toggle cross as single levels through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_rx.slip*"]
reason = "the slip is held once the lane locks, and the core side loads it on the synchronized locked rising"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2*", "u_rx_reset_sync.stage2*"]
reason = "each domain's synchronized reset clears the other side of the FIFO through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n"]
reason = "raw resets reach only their reset synchronizers"

# ===========================================================================
# Files
# ===========================================================================

[files]
synth = "build/lane/synth.v"
def   = "build/lane/final.def"
gds   = "build/lane/final.gds"
