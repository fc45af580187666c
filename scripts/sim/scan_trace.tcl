# ===========================================================================
# scan_trace.tcl : scan chains traced through a netlist
# ===========================================================================

# Netlist, module, output folder, then MASTER=CHAINS_FILE for each block
lassign $argv netlist top out_dir
set block_files [lrange $argv 3 end]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Escaped names keep their backslash, so that a scalar named u_x.q[3]
# stays apart from bit 3 of the bus u_x.q
proc net_list {value} {
  set value [string trim $value]
  if {$value eq ""} {
    return {}
  }
  if {[string index $value 0] eq "\{"} {
    set nets {}
    foreach item [split [string range $value 1 end-1] ,] {
      lappend nets [string trim $item]
    }
    return $nets
  }
  return [list $value]
}

set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text

set module ""
set ports [dict create]
set cells [dict create]
set pins [dict create]
set loads [dict create]

foreach statement [split $text ";"] {
  regsub -all {\s+} $statement { } statement
  set statement [string trim $statement]
  regsub {^endmodule ?} $statement {} statement
  if {[regexp {^module (\S+?) ?\(} $statement -> name]} {
    set module $name
    continue
  }
  if {$module ne $top || $statement eq ""} {
    continue
  }
  if {[regexp {^(input|output|inout|wire) (?:\[(\d+):(\d+)\] )?(.+)$} $statement -> kind msb lsb names]} {
    if {$kind ne "wire"} {
      foreach name [split $names ,] {
        dict set ports [string trim $name] [list $kind $msb $lsb]
      }
    }
    continue
  }
  if {![regexp {^([A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$]*) ?\((.*)\)$} $statement -> cell inst body]} {
    continue
  }
  dict set cells $inst $cell
  foreach {-> pin value} [regexp -all -inline {\.([A-Za-z_]\w*) ?\(([^()]*)\)} $body] {
    set nets [net_list $value]
    set width [llength $nets]
    set bit [expr {$width - 1}]
    foreach net $nets {
      set pin_name [expr {$width > 1 ? "$pin\[$bit\]" : $pin}]
      dict set pins $inst $pin_name $net
      dict lappend loads $net [list $inst $pin_name]
      incr bit -1
    }
  }
}
if {[dict size $cells] == 0} {
  puts stderr "scan_trace: no module $top in $netlist"
  exit 2
}

# ---------------------------------------------------------------------------
# Chains of hardened blocks
# ---------------------------------------------------------------------------

set blocks [dict create]
foreach item $block_files {
  lassign [split $item =] master file
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+\S+\s+(PASS|FAIL)} $line -> chain length lockups inversion status]} {
      if {$status ne "PASS"} {
        puts stderr "scan_trace: chain $chain of $master is not whole in $file"
        exit 2
      }
      dict set blocks $master $chain [list $length $lockups $inversion]
    }
  }
  close $handle
}

# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

# All chain elements that a net reaches through buffers and inverters, each
# with the inversion of the way to it. Any other load is functional logic,
# and a hardened block's chain is taken from its own trace.
proc chain_sinks {start} {
  global loads cells pins blocks
  set sinks {}
  set queue [list [list $start 0]]
  set seen [dict create $start 1]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversion
    set queue [lrange $queue 1 end]
    if {[regexp {^scan_out\[(\d+)\]$} $net -> bit]} {
      lappend sinks [list port $bit $inversion]
    }
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load inst pin
      set cell [dict get $cells $inst]
      set next ""
      if {[regexp {^(BUF|HB|CKBUF)} $cell] && $pin eq "A"} {
        set next [list [dict get $pins $inst Y] $inversion]
      } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "A"} {
        set next [list [dict get $pins $inst Y] [expr {!$inversion}]]
      } elseif {[regexp {^SDF} $cell] && $pin eq "SI"} {
        lappend sinks [list flop $inst $inversion]
      } elseif {[regexp {^DLL|^DHL} $cell] && $pin eq "D"} {
        lappend sinks [list lockup $inst $inversion]
      } elseif {[dict exists $blocks $cell] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend sinks [list block $inst $inversion $bit]
      }
      if {$next ne "" && ![dict exists $seen [lindex $next 0]]} {
        dict set seen [lindex $next 0] 1
        lappend queue $next
      }
    }
  }
  return $sinks
}

proc trace_chain {bit} {
  global pins cells blocks members
  set net "scan_in\[$bit\]"
  set length 0
  set lockups 0
  set inversion 0
  set visited [dict create]
  set members {}
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink $sinks {
        lappend names [lindex $sink 1]
      }
      set reason [expr {[llength $sinks] == 0 ? "ends at $net" : "forks at $net to [join $names {, }]"}]
      return [list $length $lockups $inversion - FAIL $reason]
    }
    lassign [lindex $sinks 0] kind name way block_bit
    set inversion [expr {$inversion ^ $way}]
    if {$kind eq "port"} {
      if {$name != $bit} {
        return [list $length $lockups $inversion $name FAIL "ends at scan_out\[$name\]"]
      }
      return [list $length $lockups $inversion $name PASS ""]
    }
    if {[dict exists $visited $name]} {
      return [list $length $lockups $inversion - FAIL "loops at $name"]
    }
    dict set visited $name 1
    switch $kind {
      flop {
        incr length
        set inversion [expr {!$inversion}]
        lappend members $name
        set net [dict get $pins $name QN]
      }
      lockup {
        incr lockups
        set net [dict get $pins $name Q]
      }
      block {
        lassign [dict get $blocks [dict get $cells $name] $block_bit] block_length block_lockups block_inversion
        incr length $block_length
        incr lockups $block_lockups
        set inversion [expr {$inversion ^ $block_inversion}]
        lappend members "$name/$block_bit"
        set net [dict get $pins $name "scan_out\[$block_bit\]"]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

lassign [dict get $ports scan_in] kind msb lsb
file mkdir $out_dir
set summary [open $out_dir/chains.txt w]
set order [open $out_dir/members.txt w]
set expect [open $out_dir/expect.hex w]
puts $summary [format "%-6s %-7s %-8s %-10s %-9s %-7s %s" chain length lockups inversion scan_out status note]
set failed 0
set chained 0
set on_chain [dict create]
for {set bit $lsb} {$bit <= $msb} {incr bit} {
  lassign [trace_chain $bit] length lockups inversion out status note
  puts $summary [format "%-6d %-7d %-8d %-10d %-9s %-7s %s" $bit $length $lockups $inversion $out $status $note]
  set position 0
  foreach name $members {
    puts $order "$bit $position $name"
    incr position
  }
  # Bench word: inversion in bit 31, length below
  puts $expect [format %08x [expr {($inversion << 31) | $length}]]
  if {$status ne "PASS"} {
    incr failed
  }
  foreach name $members {
    if {[string first / $name] < 0} {
      incr chained
      dict set on_chain $name 1
    }
  }
}

# Every scan flop of the module must lie on a chain, except an unused spare
# flop: one of the layout's spare groups with its scan input still on the
# group's tie net. Those are listed by name.
set flops 0
set spares {}
set loose {}
dict for {inst cell} $cells {
  if {![regexp {^SDF} $cell]} {
    continue
  }
  incr flops
  if {[dict exists $on_chain $inst]} {
    continue
  }
  set scan_in ""
  if {[dict exists $pins $inst SI]} {
    set scan_in [dict get $pins $inst SI]
  }
  if {[regexp {^\\?spare_} $inst] && [regexp {^\\?spare_\S+_tie_(low|high)_net$} $scan_in]} {
    lappend spares $inst
  } else {
    lappend loose $inst
  }
}
if {[llength $loose] > 0} {
  puts $summary "[llength $loose] scan flops lie on no chain: [join [lrange [lsort $loose] 0 19] {, }]"
  incr failed
}
puts $summary "[llength $spares] unused spare flops, on no chain: [join [lsort $spares] {, }]"
close $summary
close $order
close $expect

puts "scan_trace: $top, [expr {$msb - $lsb + 1}] chains, $chained of $flops scan flops chained, [llength $spares] unused spare flops, $failed faults"
exit [expr {$failed > 0}]
