# ===========================================================================
# abstract.tcl : lane views for the top, one corner a session
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

set corner $::env(CORNER)
set view_dir $::env(OUT)

read_db $::env(OUT)/place.odb

# The views are written from the constraints without their driving cells,
# which would otherwise be counted into every arc of the model.
set source_sdc [open $::env(SDC_FILE) r]
set view_sdc [open $view_dir/reports/pmr_lane_view.sdc w]
while {[gets $source_sdc line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
read_constraints $view_dir/reports/pmr_lane_view.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name pmr_lane_$corner $view_dir/pmr_lane_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/pmr_lane.lef
}
