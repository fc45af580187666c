# ===========================================================================
# eco2_final.tcl : ECO 2's spliced top, checked and written
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_def $::env(OUT)/eco2_spliced.def
set block [ord::get_db_block]

set stream [open $::env(OUT)/eco2_dont_touch.txt]
while {[gets $stream line] >= 0} {
  lassign $line kind name
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    error "eco2: no $kind $name to keep dont_touch"
  }
  $object setDoNotTouch 1
}
close $stream

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# A metal-only change: every cell of the start, fill too, in its place and
# of its master, and none added
set start [dict create]
set stream [open $::env(OUT)/eco2_cells.txt]
while {[gets $stream line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $stream

set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts "Error: eco2: cell $name is new"
    incr faults
  } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "Error: eco2: cell $name changed from [dict get $start $name]"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $start]} {
  puts "Error: eco2: [llength [$block getInsts]] cells against [dict size $start] at the start"
  incr faults
}
if {$faults > 0} {
  error "eco2: $faults cells differ from the start"
}
check_placement -verbose
check_supplies

drt::check_drc -output_file $::env(OUT)/reports/eco2_final_drc.rpt
foreach report {eco2_drc_upper.rpt eco2_drc.rpt eco2_final_drc.rpt} {
  set path $::env(OUT)/reports/$report
  if {[file exists $path] && [file size $path] > 0} {
    error "eco2: DRC violations in $path"
  }
}

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT)/final.spef
}
set spare_check 0
report_stage eco2_final

# ---------------------------------------------------------------------------
# Touched nets on failing paths and pins
# ---------------------------------------------------------------------------

# Long nets of the change can be too slow on the layers up to eco_top_layer.
# The touched nets on setup paths below eco_setup_margin or with slew, load
# or fanout violations are added to eco2_upper_nets.txt, so that the next
# round routes them anew up to the top layer.
set route [dict create]
set stream [open $::env(OUT)/eco2_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
  dict set route $name 1
}
close $stream

set faster [dict create]
if {[file exists $::env(OUT)/eco2_upper_nets.txt]} {
  set stream [open $::env(OUT)/eco2_upper_nets.txt]
  foreach name [split [string trim [read $stream]] \n] {
    dict set faster $name 1
  }
  close $stream
}
set before [dict size $faster]
foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      if {[dict exists $route [get_full_name $net]]} {
        dict set faster [get_full_name $net] 1
      }
    }
  }
}
set stream [open $::env(OUT)/reports/eco2_final_limits.txt]
foreach line [split [read $stream] \n] {
  if {[string match "*VIOLATED*" $line]} {
    set pin [get_pins -quiet [lindex [regexp -inline {\S+} $line] 0]]
    foreach net [get_nets -quiet -of_objects $pin] {
      if {[dict exists $route [get_full_name $net]]} {
        dict set faster [get_full_name $net] 1
      }
    }
  }
}
close $stream
if {[dict size $faster] > $before} {
  set stream [open $::env(OUT)/eco2_upper_nets.txt w]
  puts $stream [join [dict keys $faster] \n]
  close $stream
}
puts "eco2: [expr {[dict size $faster] - $before}] touched nets added to those routed up to $max_routing_layer"
