# ===========================================================================
# synth.tcl : synthesis of one level with gatesyn
# ===========================================================================

# Settings from the make include
set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set threads   $::env(SYNTH_THREADS)
set sdc_file  $::env(SYNTH_SDC)

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The first library sets the time unit, so the kit's cells come before the macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Registers stay as written, so that the RTL check at sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_RTL)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results                > $out_dir/reports/synth_results.txt
report_cell_usage             > $out_dir/reports/synth_cells.txt
report_estimate -path_count 20 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 10  > $out_dir/reports/synth_paths.txt

write_netlist $out_dir/synth.v
