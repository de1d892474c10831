# ----------------------------------------------------------------------------
# route.tcl    Incremental routing of the patched nets
# ----------------------------------------------------------------------------

source flow/session.tcl

foreach name {ECO_BUILD ECO_THREADS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set eco_build $::env(ECO_BUILD)
set report    $eco_build/route
file mkdir $report
set_thread_count $::env(ECO_THREADS)

read_kit
read_db $eco_build/patch/patch.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The base stage's share of each layer's tracks
foreach {layer share} {M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $share
}

# Nets whose pins the patch changed, as patch.tcl listed them
set file    [open $eco_build/patch/nets.txt]
set touched {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patched net $name is missing from the database"
  }
  lappend touched $net
}
close $file

# The incremental router routes the nets that change in its session, so
# one pin of each patched net is taken off and put back.
global_route -start_incremental
foreach net $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -resistance_aware -congestion_report_file $report/congestion.rpt

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net $touched {
  destroy_wire $net
}
puts "Route: [llength $touched] patched nets lose their wires"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 on a pin that it
# finds no access to, on a net the patch did not touch. That net's wires
# go as well, and the router runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $report/drc.rpt -output_maze $report/maze.log -verbose 1} message]} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error "detailed route, attempt $attempt: $message"
  }
  set cleared 0
  foreach word [regexp -all -inline {\S+} $message] {
    set word  [string trim $word ".,:;'\""]
    set slash [string last / $word]
    if {$slash < 0} continue
    set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      destroy_wire [$iterm getNet]
      incr cleared
    }
  }
  if {!$cleared} {
    error "detailed route stopped with DRT-1231 on no pin that could be found: $message"
  }
  puts "Route: DRT-1231 in attempt $attempt, $cleared more nets lose their wires"
}

set antennas [check_antennas -report_file $report/antenna.rpt]
if {$antennas} {
  error "$antennas nets break antenna rules after detailed routing"
}
if {![design_is_routed -verbose]} {
  error "design has unrouted nets"
}

write_db $report/route.odb

puts "Route: [drt::detailed_route_num_drvs] DRC markers, listed in $report/drc.rpt"
report_wire_length -summary -detailed_route
