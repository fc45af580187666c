# ===========================================================================
# handoff.tcl : integration views of one level, one session
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

set view     $::env(VIEW_NAME)
set view_dir $::env(OUT)
set step     $::env(VIEW_STEP)

foreach input [list $::env(DESIGN_DB) $::env(DESIGN_SPEF) $::env(SDC_FILE)] {
  if {![file readable $input]} {
    puts "Error: handoff input '$input' is missing"
    exit 1
  }
}
file mkdir $view_dir

read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# ===========================================================================
# Constraints of one mode, at both timing corners
# ===========================================================================

if {$step eq "constraints"} {
  set mode $::env(MODE)

  # Budgets count from the routed clock arrivals, so the extraction comes
  # before the constraints
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(DESIGN_SPEF)
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  set source_sdc [open $::env(SDC_FILE) r]
  set text [read $source_sdc]
  close $source_sdc

  # Each at_mean_arrival call becomes the clock and the register pin that
  # it picks on this layout, so the delivered file needs no helper script
  set references [open $view_dir/$view.$mode.references.tsv w]
  puts $references "clock\treference_pin"
  set definitions [list \
    "# Port budgets count from the register clock pin nearest each clock's" \
    "# mean arrival in the routed layout, found at SS and FF together"]
  foreach {call clock} [regexp -all -inline {\{\*\}\[at_mean_arrival (\w+)\]} $text] {
    if {[info exists resolved($call)]} {
      continue
    }
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      puts "Error: at_mean_arrival $clock found no register on the routed tree"
      exit 1
    }
    set pin_name [get_full_name [lindex $words $at+1]]
    set found [get_pins -quiet $pin_name]
    if {[llength $found] != 1 || [get_full_name $found] ne $pin_name} {
      puts "Error: reference pin '$pin_name' of $clock cannot be found again by name"
      exit 1
    }
    lappend definitions "set ${clock}_reference \[get_pins {$pin_name}\]"
    set resolved($call) "-clock $clock -reference_pin \$${clock}_reference"
    puts $references "$clock\t$pin_name"
    puts "reference of $clock in $mode: $pin_name"
  }
  close $references

  set lines {}
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      lappend lines {*}$definitions
      continue
    }
    foreach call [array names resolved] {
      set line [string map [list $call $resolved($call)] $line]
    }
    lappend lines $line
  }
  set delivered [join $lines "\n"]
  if {[regexp {at_mean_arrival|mean_clock_arrival|/sdc\.tcl} $delivered]
      || ([array size resolved] && [lsearch -exact $lines [lindex $definitions end]] < 0)} {
    puts "Error: $::env(SDC_FILE) still needs the helper after resolution"
    exit 1
  }
  set view_sdc [open $view_dir/$view.$mode.sdc w]
  puts $view_sdc $delivered
  close $view_sdc
  exit 0
}

# ===========================================================================
# Netlists and abstract, from the database as routed
# ===========================================================================

set corner $::env(CORNER)

if {$corner eq "ss"} {
  write_verilog $view_dir/$view.v
  write_verilog -include_pwr_gnd $view_dir/$view.pg.v
  if {$::env(LEVEL) eq "top"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$view.lef
  }
}

# ===========================================================================
# Timing model of one corner
# ===========================================================================

# The kit has one set of extraction rules, so the flow's extraction of the
# final database serves every corner
read_spef $::env(DESIGN_SPEF)

# The model is written from the delivered functional constraints without
# the driving cells, which it would otherwise count into every arc. The
# lane's model takes core_clk_tx as a clock of its own, without the offset
# that the top delivers, as the views that the top is built on do.
set ::clock_tree_built 1
set ::pmr_lane_view [expr {$::env(LEVEL) eq "lane"}]
set source_sdc [open $::env(SDC_FILE) r]
set model_sdc [open $view_dir/${view}_$corner.model.sdc w]
while {[gets $source_sdc line] >= 0} {
  if {[regexp {^\s*set_driving_cell} $line]} {
    continue
  }
  puts $model_sdc $line
}
close $source_sdc
close $model_sdc
read_constraints $view_dir/${view}_$corner.model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${view}_$corner $view_dir/${view}_$corner.lib
