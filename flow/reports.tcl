# ===========================================================================
# reports.tcl : timing, area and cell reports of a stage
# ===========================================================================

proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set slvt 0
  set flops 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^(SDF|DFF)} $name]} {
      incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $cells $flops $slvt $area]
}

proc report_stage {stage} {
  set dir $::env(OUT)/reports
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/${stage}_hold.txt
  report_checks -path_delay max -group_path_count 1 -format end > $dir/${stage}_groups.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_limits.txt

  lassign [cell_summary] cells flops slvt area
  set spares 0
  set spare_area 0.0
  if {![info exists ::spare_check] || $::spare_check} {
    lassign [check_spares] spares spare_area
  }
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set stream [open $dir/${stage}_summary.txt w]
  puts $stream [format "stage        %s" $stage]
  puts $stream [format "wns_ps       %.1f" [expr {min($wns, 0.0)}]]
  puts $stream [format "worst_ps     %.1f" $wns]
  puts $stream [format "tns_ps       %.1f" $tns]
  puts $stream [format "hold_ps      %.1f" $hold]
  puts $stream [format "cells        %d" $cells]
  puts $stream [format "flops        %d" $flops]
  puts $stream [format "slvt_pct     %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  puts $stream [format "cell_um2     %.1f" $area]
  puts $stream [format "core_um2     %.1f" $core_area]
  puts $stream [format "util_pct     %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
  puts $stream [format "spare_cells  %d" $spares]
  puts $stream [format "spare_um2    %.1f" $spare_area]
  puts $stream [format "cells_function %d" [expr {$cells - $spares}]]
  puts $stream [format "util_function_pct %.1f" [expr {100.0 * ($area - $spare_area + $macro_area) / $core_area}]]
  close $stream
  puts [exec cat $dir/${stage}_summary.txt]
}
