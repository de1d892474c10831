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

# A later attempt starts from the database that the one before wrote
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
set start   [expr {$attempt == 1 ? "$eco_build/patch/patch.odb" : "$report/attempt_[expr {$attempt - 1}].odb"}]
read_kit
read_db $start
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

# Nets whose pins the patch changed, as patch.tcl listed them, and held
# nets that an earlier attempt released. Their wires are gone already.
set lists [list $eco_build/patch/nets.txt]
if {$attempt > 1} {
  lappend lists $report/released.txt
}
set touched {}
foreach list $lists {
  set file [open $list]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $list is missing from the database"
    }
    lappend touched $net
  }
  close $file
}

# The incremental router routes the nets that change in its session, so
# one pin of each patched net is taken off and put back. It also reroutes
# nets through cells that it finds congested, and destroys their wires.
# In a later attempt it wrote no guides for released nets that had some
# already, so route_nets.tcl routes those globally once the other nets
# are held.
if {$attempt == 1} {
  global_route -start_incremental
  foreach net $touched {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -resistance_aware -congestion_report_file $report/congestion.rpt
  puts "Route: [llength $touched] patched nets routed globally"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

source eco/route_nets.tcl

# Held nets named by DRT-1231 or by markers lose their wires and join the
# routed nets of the next attempt, in a new session, because a second
# detailed route in one session stopped with DRT-0218 on a released net.
# The patched nets lose theirs too, so that every attempt routes them
# afresh. The third attempt keeps what it routed.
if {[llength $retry_nets] && $attempt < 3} {
  foreach net [concat $touched [lmap name $retry_nets {$block findNet $name}]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set file [open $report/released.txt a]
  puts $file [join $retry_nets \n]
  close $file
  write_db $report/attempt_$attempt.odb
  puts "Route: attempt $attempt releases [llength $retry_nets] held nets to attempt [expr {$attempt + 1}]"
  exit
}
if {$failed} {
  error "detailed route stopped with DRT-1231 in the third attempt"
}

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
