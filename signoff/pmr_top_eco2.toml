# ===========================================================================
# pmr_top_eco2.toml : top with ECO 2, made in metal only
# ===========================================================================

# rtl/ holds the settled flags, so neither make signoff nor CI runs this
# configuration. It runs, with eco.mk and its patches, at commit 1d46f43.
include = ["signoff/pmr_top.limits.toml", "signoff/pmr_top.common.toml"]
name    = "pmr_top_eco2"
design  = "designs/pmr_top_eco2.json"
patience = 3

# ===========================================================================
# Project faults
# ===========================================================================

# The tx multicycle of the constraints rests on the testbench's tx edge
# check. The fault goes into rtl/, and the patched copy is made again.
[[fault]]
patch = "tests/faults/tx_clock_stopped.patch"
build = "make eco2-source"
fails = "bench"

# ===========================================================================
# Files
# ===========================================================================

[files]
synth = "build/eco2/synth.v"
def   = "build/eco2/final.def"
gds   = "build/eco2/final.gds"

# ===========================================================================
# Frozen start
# ===========================================================================

# Every cell of the base stays where it is, fill too. The spare flops that
# the ECO uses become sinks of ungated core_clk leaves behind the core clock
# mux, so the clock tree gains them.
[frozen]
start  = "build/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = [
  "spare_c0_sdfhx1_1", "spare_c0_sdfhx1_2", "spare_c6_sdfhx1_0", "spare_c6_sdfhx1_1",
  "spare_c6_sdfhx1_2", "spare_c7_sdfhx1_1", "spare_s2_sdfhx1_0", "spare_s2_sdfhx1_1",
]
reason = "spare flops that ECO 2 takes as the lanes' settled flags join the core_clk tree"

# ===========================================================================
# Goals of the ECO
# ===========================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
