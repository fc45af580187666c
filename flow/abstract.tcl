# ===========================================================================
# abstract.tcl : lane views for the top, one corner a session
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

set corner $::env(CORNER)
set view_dir $::env(OUT)

read_db $::env(OUT)/final.odb

# One view serves both modes of the top. The constraints take core_clk_tx
# as a clock of its own, without the offset that the top delivers. It is written from the functional
# constraints with scan_clk added and scan_mode left free, so that the shift
# paths keep their arcs to the scan_clk pin. The driving cells are left out,
# since they would otherwise be counted into every arc of the model.
set ::clock_tree_built 1
set ::pmr_lane_view 1
set source_sdc [open $::env(SDC_FILE) r]
set view_sdc [open $view_dir/reports/pmr_lane_view.sdc w]
while {[gets $source_sdc line] >= 0} {
  if {[regexp {^\s*set_driving_cell} $line]} {
    continue
  }
  if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_mode\]} $line]} {
    continue
  }
  puts $view_sdc $line
}
puts $view_sdc "create_clock -name scan_clk -period 10000 \[get_ports scan_clk\]"
# With one view for both modes, scan_clk meets the functional clocks at the
# lane's registers with unlike periods, and the model would take the
# tightest pair of their edges as scan_clk's minimum period. The modes never
# run together: in shift every register is on scan_clk, and in functional
# mode scan_clk is held.
puts $view_sdc "set_clock_groups -logically_exclusive -group \[get_clocks {core_clk core_clk_tx rx_clk tx_clk}\] -group \[get_clocks scan_clk\]"
close $source_sdc
close $view_sdc
read_constraints $view_dir/reports/pmr_lane_view.sdc
set_propagated_clock [all_clocks]

# The routed lane's own extraction
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(OUT)/final.spef

write_timing_model -library_name pmr_lane_$corner $view_dir/pmr_lane_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/pmr_lane.lef
}
