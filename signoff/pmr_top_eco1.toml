# ===========================================================================
# pmr_top_eco1.toml : top with ECO 1, the lane hold
# ===========================================================================

include = ["signoff/pmr_top.limits.toml", "signoff/pmr_top.common.toml"]
name    = "pmr_top_eco1"
design  = "designs/pmr_top_eco1.json"
patience = 3

# ===========================================================================
# Project faults
# ===========================================================================

# The tx multicycle of the constraints rests on the testbench's tx edge
# check. The fault goes into rtl/, and the patched copy is made again.
[[fault]]
patch = "tests/faults/tx_clock_stopped.patch"
build = "make eco1-source"
fails = "bench"

# ===========================================================================
# Files
# ===========================================================================

[files]
synth = "build/eco1/synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# ===========================================================================
# Frozen start
# ===========================================================================

# The hold flags and the settling count are new registers on the core_clk
# tree's leaves. The cells removed are the old reset gates of trained_q and
# the old cones of bits 23 to 16 of the APB read data, with two hold buffers
# that only those cones read, which the copied cones replace (the list of
# the ECO stage's cone copy).
[frozen]
start  = "build/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "held_q*", "settle_count*",
  "_34545_", "_34546_", "_34547_", "_34548_", "_34550_", "_34551_",
  "_34552_", "_34553_", "_34554_", "_34555_", "_34556_", "_34557_",
  "_34558_", "_34559_", "_34560_", "_34561_", "_34562_", "_34563_",
  "_34564_", "_34565_", "_34566_", "_34567_", "_34594_", "_34595_",
  "_34596_", "_34598_", "_34599_", "_34600_", "_34601_", "hold5238",
  "hold5244",
]
reason = "new registers of the lane hold, and the old gates that the copied cones replace"

# ===========================================================================
# Goals of the ECO
# ===========================================================================

# Estimate: 165 cells in the copied cones of the patched netlist, and about
# a third more for repair of the new paths, 220 in all
[[goal]]
figure = "cells_added"
max    = 440

[[goal]]
figure = "cells_moved"
max    = 0
