# ===========================================================================
# load.tcl : technology, cells and timing views of one corner
# ===========================================================================

set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
# One corner, or several for repair after the tree
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env(LIB_FILES_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

set_dont_use $::env(DONT_USE)

# Steps that take the layout tool's own commands
source $::env(LAYOUT_HOOKS)

source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl
