# ===========================================================================
# scan_edit.tcl : a planted scan fault in a netlist copy
# ===========================================================================

# Positions count from 0 at scan_in, in the order of the traced chain
lassign $argv in_file out_file members_file
set edit [lrange $argv 3 end]

set handle [open $members_file]
set members [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict set members $chain $position $name
  }
}
close $handle

set handle [open $in_file]
set lines [split [read $handle] \n]
close $handle

proc member {chain position} {
  global members
  if {![dict exists $members $chain $position]} {
    puts stderr "scan_edit: chain $chain has no flop at $position"
    exit 2
  }
  set name [dict get $members $chain $position]
  if {[string first / $name] >= 0} {
    puts stderr "scan_edit: $name is a hardened block's chain, not a flop"
    exit 2
  }
  return $name
}

# Line of the instance's first pin
proc find_instance {name} {
  global lines
  set index 0
  foreach line $lines {
    if {[regexp {^ (\S+) (\S+) +\(} $line -> cell inst] && $inst eq $name} {
      return $index
    }
    incr index
  }
  puts stderr "scan_edit: no instance $name"
  exit 2
}

# Line and present net of the instance's SI pin
proc scan_input {name} {
  global lines
  for {set index [find_instance $name]} {$index < [llength $lines]} {incr index} {
    if {[regexp {\.SI\(([^)]*)\)} [lindex $lines $index] -> net]} {
      return [list $index $net]
    }
  }
}

proc set_scan_input {index net} {
  global lines
  set line [lindex $lines $index]
  regsub {\.SI\([^)]*\)} $line ".SI($net)" line
  lset lines $index $line
}

switch [lindex $edit 0] {
  cut {
    # cut CHAIN POSITION
    lassign $edit -> chain position
    set name [member $chain $position]
    lassign [scan_input $name] index net
    set_scan_input $index "1'b0"
    puts "scan_edit: $name scan input $net tied low"
  }
  swap {
    # swap CHAIN POSITION CHAIN POSITION
    lassign $edit -> chain_a position_a chain_b position_b
    set name_a [member $chain_a $position_a]
    set name_b [member $chain_b $position_b]
    lassign [scan_input $name_a] index_a net_a
    lassign [scan_input $name_b] index_b net_b
    set_scan_input $index_a $net_b
    set_scan_input $index_b $net_a
    puts "scan_edit: scan inputs of $name_a and $name_b swapped"
  }
  invert {
    # invert CHAIN, at the buffer that drives its scan_out
    lassign $edit -> chain
    set index [lsearch -exact $lines "    .Y(scan_out\[$chain\]));"]
    while {$index > 0 && ![regexp {^ (BUF\S+) (\S+) +\(} [lindex $lines $index] -> cell inst]} {
      incr index -1
    }
    if {$index <= 0} {
      puts stderr "scan_edit: no buffer drives scan_out\[$chain\]"
      exit 2
    }
    set line [lindex $lines $index]
    regsub {^ BUF} $line { INV} line
    lset lines $index $line
    puts "scan_edit: $cell $inst, which drives scan_out\[$chain\], made an inverter"
  }
  invert_port {
    # invert_port PORT, at the buffer that drives that output
    lassign $edit -> port
    set index [lsearch -exact $lines "    .Y($port));"]
    while {$index > 0 && ![regexp {^ (BUF\S+) (\S+) +\(} [lindex $lines $index] -> cell inst]} {
      incr index -1
    }
    if {$index <= 0} {
      puts stderr "scan_edit: no buffer drives $port"
      exit 2
    }
    set line [lindex $lines $index]
    regsub {^ BUF} $line { INV} line
    lset lines $index $line
    puts "scan_edit: $cell $inst, which drives $port, made an inverter"
  }
  default {
    puts stderr "scan_edit: unknown edit $edit"
    exit 2
  }
}

set handle [open $out_file w]
puts -nonewline $handle [join $lines \n]
close $handle
