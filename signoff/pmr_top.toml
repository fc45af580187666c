# ===========================================================================
# pmr_top.toml : top level sign-off configuration
# ===========================================================================

include = ["signoff/pmr_top.limits.toml", "signoff/pmr_top.common.toml"]
design  = "designs/pmr_top.json"
patience = 3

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
def   = "build/top/final.def"
gds   = "build/top/final.gds"
