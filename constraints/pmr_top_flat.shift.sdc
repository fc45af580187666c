# ===========================================================================
# pmr_top_flat.shift.sdc : flat top with its lanes, scan shift
# ===========================================================================

# Flat timing only. In shift every flop of the top and the lanes runs on
# scan_clk, so the top's own shift constraints serve unchanged.
source [file join [file dirname [info script]] pmr_top.shift.sdc]
