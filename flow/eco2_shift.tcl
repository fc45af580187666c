# ===========================================================================
# eco2_shift.tcl : hold of ECO 2's new paths in shift
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco2_edits.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

eco_replay $::env(OUT)/eco2_resolved.txt
set eco_hold_count [llength [lsearch -all [lmap net [[ord::get_db_block] getNets] {$net getName}] eco2_hold_*]]

# ---------------------------------------------------------------------------
# Hold at the fast corner
# ---------------------------------------------------------------------------

# In shift the lanes' registers see scan_clk ahead of the top's, so the
# new registers' inputs from the lanes and their scan inputs are checked
# again; so is the pin that the last of them feeds
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]] && ![eco_spare_free $inst]} {
    lappend flops $inst
  }
}
set endpoints {}
foreach flop $flops {
  lappend endpoints [$flop findITerm D] [$flop findITerm SI]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $flops [$iterm getInst]] < 0} {
      lappend endpoints $iterm
    }
  }
}
set report [open $::env(OUT)/reports/eco2_shift.txt w]
set added [eco_mend_hold $endpoints $eco_hold_target $eco_hold_buffers $eco_hold_buffer $report]
close $report
puts "eco2: $added spare hold buffers in shift, [llength $flops] registers checked"

estimate_parasitics -placement
report_checks -path_delay min -through [get_pins -of_objects [get_cells [lmap s $flops {$s getName}]]] \
  -group_path_count 20 -digits 1 > $::env(OUT)/reports/eco2_shift_hold.txt

eco_write $::env(OUT)/eco2_resolved.txt
