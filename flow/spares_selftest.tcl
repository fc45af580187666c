# ===========================================================================
# spares_selftest.tcl : the spare check on a placed lane with one fault
# ===========================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT)/gplace.odb
set block [ord::get_db_block]

# One fault of the case, on the first spare group's cells
set fault $::env(SPARE_FAULT)
switch $fault {
  none {}
  drives {
    set inst [$block findInst spare_s0_nand2x1_0]
    set net [odb::dbNet_create $block selftest_net]
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch 1
  }
  untied {
    set inst [$block findInst spare_s0_nor2x1_0]
    set net [odb::dbNet_create $block selftest_net]
    set tie [[$inst findITerm A] getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    [$inst findITerm A] disconnect
    $tie setDoNotTouch 1
    [$inst findITerm A] connect $net
    $inst setDoNotTouch 1
  }
  touchable {
    [$block findInst spare_s0_xor2x1_0] setDoNotTouch 0
  }
  missing {
    set inst [$block findInst spare_s0_invx1_0]
    set net [[$inst findITerm A] getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    $net setDoNotTouch 1
  }
  resized {
    set inst [$block findInst spare_s0_nand2x1_0]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster NAND2x1p5_ASAP7_75t_R]
    $inst setDoNotTouch 1
  }
  default {
    error "unknown fault $fault"
  }
}

if {[catch {check_spares} result]} {
  puts "FAIL  spares: $result"
  exit 1
}
puts "PASS  spares: [lindex $result 0] spare cells"
