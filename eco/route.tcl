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

foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Nets whose pins the patch changed, as patch.tcl listed them. Their wires
# are gone already.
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
# one pin of each patched net is taken off and put back. It also reroutes
# nets through cells that it finds congested, and destroys their wires.
global_route -start_incremental
foreach net $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -resistance_aware -congestion_report_file $report/congestion.rpt
puts "Route: [llength $touched] patched nets routed globally"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

source eco/route_nets.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The kit has no antenna rules and no diode, so the checker must find
# nothing and nothing could be repaired.
set antennas [check_antennas -report_file $report/antenna.rpt]
if {$antennas} {
  error "$antennas nets break antenna rules after detailed routing"
}
if {![design_is_routed -verbose]} {
  error "design has unrouted nets"
}

write_db $report/route.odb

report_wire_length -summary -detailed_route
