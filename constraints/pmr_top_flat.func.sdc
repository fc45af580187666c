# ===========================================================================
# pmr_top_flat.func.sdc : flat top with its lanes, functional mode
# ===========================================================================

# Flat timing only. Sign-off times the top through the lane views, which
# hold no path between a lane's two clocks, so these exceptions stand apart.
source [file join [file dirname [info script]] pmr_top.func.sdc]

# ===========================================================================
# Lane crossings (rx_clk and core_clk)
# ===========================================================================

# Inside each lane the rx FIFO's Gray pointers cross between rx_clk and
# core_clk through two-flop synchronizers, bounded as in the lane's own
# constraints
foreach lane $lanes {
  set_max_delay -ignore_clock_latency $period -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
  set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
}

# ===========================================================================
# Scan outputs against the rx clocks
# ===========================================================================

# scan_out is read only while scan_mode puts every flop on scan_clk, so no
# path from an rx_clk flop to scan_out is taken on rx_clk. Shift mode times
# it. The lane views carry no such path that misses, so the top's own
# constraints do without this exception.
foreach lane $lanes {
  set_false_path -from [get_clocks rx_clk_$lane] -to [get_ports scan_out*]
}
