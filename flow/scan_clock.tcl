# ===========================================================================
# scan_clock.tcl : scan_clk tree after the functional trees
# ===========================================================================

set block [ord::get_db_block]

# Buffers between the scan_clk port and its loads
set repair_buffers {}
set nets [list [[$block findBTerm scan_clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend repair_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "scan_clk: [llength $repair_buffers] buffers taken out"
if {[llength $repair_buffers] > 0} {
  remove_buffers {*}$repair_buffers
}

unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period $scan_clock_period [get_ports scan_clk]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -clk_nets scan_clk
set_case_analysis 0 [get_ports scan_mode]

# The functional constraints of the later stages know no scan_clk, so its
# tree would be repaired as a data net: it is held as built
set tree_nets [list [[$block findBTerm scan_clk] getNet]]
set tree_cells {}
set index 0
while {$index < [llength $tree_nets]} {
  set net [lindex $tree_nets $index]
  incr index
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend tree_cells $inst
      lappend tree_nets [[$inst findITerm Y] getNet]
    }
  }
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
puts "scan_clk: [llength $tree_cells] tree buffers and [llength $tree_nets] nets held"
