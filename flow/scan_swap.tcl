# ===========================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ===========================================================================

# The kit has no scan flop with an asynchronous reset, so the reset
# synchronizers' flops keep their own cells and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_$suffix]
  set inst_name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend links [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $links {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops"
global_connect
