# ----------------------------------------------------------------------------
# route_fixed_wire_fault.tcl    Routing step with a router that breaks wires
# ----------------------------------------------------------------------------

# The detailed router is replaced by one that changes a single held wire
# in the way ROUTE_FAULT names, so the checks after the router in
# eco/route_nets.tcl must stop the step with their own message:
#   removed  a fixed-wire net loses its wire
#   retyped  a fixed-wire net's wire is written again as ROUTED
#   held     a net held as special wires gets a wire of its own

set expected [dict create \
  removed {the detailed router changed the fixed wires of 1 nets} \
  retyped {the detailed router changed the fixed wires of 1 nets} \
  held    {the detailed router wrote wires on 1 held nets}]
set fault [expr {[info exists ::env(ROUTE_FAULT)] ? $::env(ROUTE_FAULT) : ""}]
if {![dict exists $expected $fault]} {
  error "ROUTE_FAULT must be one of [dict keys $expected]"
}

proc detailed_route {args} {
  global fault regular held
  set net [lindex [lsort [lmap net [dict keys $regular] {$net getName}]] 0]
  set net [[ord::get_db_block] findNet $net]
  switch $fault {
    removed {
      odb::dbWire_destroy [$net getWire]
    }
    retyped {
      set_wire_type $net ROUTED
    }
    held {
      set net [[ord::get_db_block] findNet [lindex [lsort [lmap net [dict keys $held] {$net getName}]] 0]]
      odb::dbWire_create $net
    }
  }
  puts "Fault: $fault on net [$net getName]"
}

namespace eval drt {
  proc detailed_route_num_drvs {} {
    return 0
  }
}

# Pass only on the check's own message
if {![catch {source eco/route.tcl} message]} {
  puts "Fault: the routing step ended without an error"
  exit 1
}
if {[string first [dict get $expected $fault] $message] != 0} {
  puts "Fault: the routing step stopped with '$message'"
  exit 1
}
puts "Fault: the routing step stopped with '$message' as expected"
exit 0
