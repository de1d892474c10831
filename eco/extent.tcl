# ----------------------------------------------------------------------------
# extent.tcl    Extent of a net's pins and wire
# ----------------------------------------------------------------------------

# The extent of a net: its pin box and the points of its wire. The X and
# Y words of the wire's raw stream (opcodes 4 and 5) hold every point's
# coordinates, and reading them is much faster than the shapes.
proc net_extent {net} {
  set box [$net getTermBBox]
  set xs {}
  set ys {}
  if {[$box xMin] <= [$box xMax]} {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    for {set index 0} {$index < [$wire length]} {incr index} {
      switch [expr {[$wire getOpcode $index] & 31}] {
        4 {lappend xs [$wire getData $index]}
        5 {lappend ys [$wire getData $index]}
      }
    }
  }
  if {![llength $xs] || ![llength $ys]} {
    error "net [$net getName] has neither pins nor wire points"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
