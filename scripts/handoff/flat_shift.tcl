# ===========================================================================
# flat_shift.tcl : delivered views timed flat in shift, one corner
# ===========================================================================

set failures 0

proc fail {name text} {
  puts "FAIL  $name: $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "FLAT SHIFT FAIL $::corner: $::failures problems"
    exit 1
  }
  puts "FLAT SHIFT DONE $::corner"
  exit 0
}

# ===========================================================================
# Inputs
# ===========================================================================

set corner $::env(CORNER)
set views  $::env(VIEWS)
set out    $::env(OUT)

set lane_netlist $views/pmr_lane/pmr_lane.v
set top_netlist  $views/pmr_top/pmr_top.v
set lane_spef    $views/pmr_lane/pmr_lane_$corner.spef
set top_spef     $views/pmr_top/pmr_top_$corner.spef
set sdc_file     $views/pmr_top/pmr_top_flat.shift.sdc

foreach path [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc_file \
                $views/pmr_top/pmr_top.shift.sdc $::env(REFERENCES) {*}$::env(LIB_FILES)] {
  if {![file readable $path]} {
    fail input "'$path' is missing"
  }
}
if {![llength $::env(LIB_FILES)]} {
  fail input "no Liberty given for corner $corner"
}
if {$failures} {
  finish
}
file mkdir $out

# ===========================================================================
# Design and parasitics
# ===========================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

read_verilog $lane_netlist
read_verilog $top_netlist
if {[catch {link_design pmr_top} message]} {
  fail link "pmr_top: $message"
  finish
}

set lanes {}
foreach cell [get_cells u_lane*] {
  if {[regexp {^u_lane(\d+)$} [get_full_name $cell] -> lane]} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]
if {$lanes ne {0 1 2 3 4 5 6 7}} {
  fail link "lane copies found: '$lanes', expected u_lane0 to u_lane7"
  finish
}

if {[catch {read_spef $top_spef} message]} {
  fail parasitics/top $message
}
foreach lane $lanes {
  if {[catch {read_spef -path u_lane$lane $lane_spef} message]} {
    fail parasitics/u_lane$lane $message
  }
}

# ===========================================================================
# Delivered constraints
# ===========================================================================

# The tree is routed, so the SDC's placement latency must not be added
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail sdc $message
  finish
}
set_propagated_clock [all_clocks]

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail parasitics "report_parasitic_annotation could not be read"
  set unannotated -1
}

# Each reference pin must name exactly one pin of the flat design
set source [open $::env(REFERENCES) r]
set rows [lrange [split [string trim [read $source]] "\n"] 1 end]
close $source
if {![llength $rows]} {
  fail reference "the delivered shift constraints name no reference pin"
}

set references [open $out/reference.tsv w]
puts $references "clock\tpin\tearly_ps\tlate_ps"
foreach row $rows {
  lassign [split $row "\t"] clock pin_name
  set found [get_pins -quiet $pin_name]
  if {[llength $found] != 1} {
    fail reference/$clock "'$pin_name' matches [llength $found] pins of the flat design"
    continue
  }
  with_output_to_variable text { report_arrival -digits 3 $found }
  set number {(-?[0-9.]+|---):(-?[0-9.]+|---)}
  if {![regexp "\\($clock \\^\\) r $number f $number" $text -> early late]} {
    fail reference/$clock "no rising arrival of $clock at $pin_name"
    continue
  }
  puts $references [format "%s\t%s\t%.3f\t%.3f" $clock $pin_name $early $late]
}
close $references

# ===========================================================================
# Worst paths
# ===========================================================================

# One section for each check and group of paths, each holding the worst
# path of every path group, worst first
set report [open $out/paths.txt w]
puts $report "unannotated_drivers $unannotated"
foreach {side check} {max setup min hold} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  puts $report "### $check worst"
  puts $report $text

  foreach group {all registers inputs outputs} {
    switch $group {
      all       { set from_to {} }
      registers { set from_to [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] }
      inputs    { set from_to [list -from [all_inputs]] }
      outputs   { set from_to [list -to [all_outputs]] }
    }
    with_output_to_variable text {
      report_checks -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1 \
        -format full -digits 3 {*}$from_to
    }
    puts $report "### $check $group"
    puts $report $text
  }
}
close $report

finish
