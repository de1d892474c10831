#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# chain_probes.tcl    Chain lengths and flop probes from the chain report
# ----------------------------------------------------------------------------

lassign $argv report output
if {$report eq "" || $output eq ""} {
  puts stderr "usage: chain_probes.tcl CHAIN_REPORT OUTPUT"
  exit 1
}

# Report lines
set file [open $report]
set chains [dict create]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[catch {lrange $line 0 3} head] || [llength $head] != 4 || [lindex $head 0] ne "chain"
      || ![string is digit -strict [lindex $head 1]] || ![string is digit -strict [lindex $head 3]]} {
    puts stderr "chain_probes: $report:$number is not a chain line"
    exit 1
  }
  lassign $head -> index clock length
  set flops [lrange $line 4 end]
  if {[llength $flops] != $length} {
    puts stderr "chain_probes: chain $index lists [llength $flops] flops, not $length"
    exit 1
  }
  if {[dict exists $chains $index]} {
    puts stderr "chain_probes: chain $index is listed twice"
    exit 1
  }
  dict set chains $index [dict create clock $clock flops $flops]
}
close $file

set count [dict size $chains]
if {$count == 0} {
  puts stderr "chain_probes: $report lists no chains"
  exit 1
}
for {set index 0} {$index < $count} {incr index} {
  if {![dict exists $chains $index]} {
    puts stderr "chain_probes: chain $index is missing from $report"
    exit 1
  }
}

set longest 0
set lengths {}
for {set index 0} {$index < $count} {incr index} {
  set length [llength [dict get $chains $index flops]]
  lappend lengths $length
  set longest [expr {max($longest, $length)}]
}

# Include file for the bench
set out [open $output w]
puts $out "// Written by chain_probes.tcl from $report"
puts $out ""
puts $out "localparam int CHAIN_COUNT = $count;"
puts $out "localparam int LONGEST     = $longest;"
puts $out ""
puts $out "function automatic int chain_length(input int chain);"
puts $out "  case (chain)"
set index 0
foreach length $lengths {
  puts $out "    [format %-4s $index:] return $length;"
  incr index
}
puts $out "    default: return 0;"
puts $out "  endcase"
puts $out "endfunction"
puts $out ""
puts $out "// Output of the flop at each position, position 0 next to scan_in"
puts $out "wire \[CHAIN_COUNT*LONGEST-1:0\] probe;"
puts $out "string probe_name \[CHAIN_COUNT*LONGEST\];"
for {set index 0} {$index < $count} {incr index} {
  set position 0
  foreach flop [dict get $chains $index flops] {
    # The database escapes brackets inside a name, the netlist does not
    set name [string map {\\[ [ \\] ]} $flop]
    set bit [expr {$index * $longest + $position}]
    puts $out "assign probe\[$bit\] = dut.\\$name .QN;"
    incr position
  }
}
puts $out ""
puts $out "initial begin"
for {set index 0} {$index < $count} {incr index} {
  set position 0
  foreach flop [dict get $chains $index flops] {
    set name [string map {\\[ [ \\] ] \\ \\\\ \" \\\"} $flop]
    puts $out "  probe_name\[[expr {$index * $longest + $position}]\] = \"$name\";"
    incr position
  }
}
puts $out "end"
close $out

puts "chain_probes: $count chains, longest $longest, written to $output"
