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

# A later attempt starts from the database that the one before wrote,
# or that eco/check_routes.tcl copied from it
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
set last    [expr {[info exists ::env(ECO_ROUTE_LAST)] ? $::env(ECO_ROUTE_LAST) : 6}]
if {$attempt < 1 || $attempt > $last} {
  error "attempt $attempt is not one of 1 to $last"
}
set start   [expr {$attempt == 1 ? "$eco_build/patch/patch.odb" : "$report/attempt_[expr {$attempt - 1}].odb"}]
read_kit
read_db $start
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Patched nets
# ----------------------------------------------------------------------------

foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Nets whose pins the patch changed, as patch.tcl listed them, and held
# nets that an earlier attempt or its check released. They lose any wires
# that they still have: every attempt routes them afresh.
set lists [list $eco_build/patch/nets.txt]
if {[file exists $report/released.txt]} {
  lappend lists $report/released.txt
}
set touched {}
foreach list $lists {
  set file [open $list]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $list is missing from the database"
    }
    if {$net ni $touched} {
      lappend touched $net
    }
  }
  close $file
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Base wires over new cells
# ----------------------------------------------------------------------------

# New cells stand where fill stood, under base wires that the router ran
# over the fill. A held M2 wire over a new cell takes that track from its
# pins for good, and where no M2 track over a cell is left free, the
# router cannot reach its pins in any pass. A held M2 wire or via can also
# lie on an M2 shape of the new cell itself, a pin or an obstruction (the
# scan flops have both), and the router, which takes held wires as fixed,
# leaves that short in place: in the scrub revision's run on r21, one
# base net's M2 wire crossed the internal M2 of two new scan flops. Held
# nets in either case lose their wires in the first attempt and are
# routed with the patched nets.
# The boxes of a wire's M2 segments and of its vias with a layer on M2
proc wire_m2_boxes {net} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set entry [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $entry]} {
      set shape [$entry cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {"M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
      } elseif {[[$shape getTechLayer] getName] ne "M2"} {
        continue
      }
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Whether box a meets box b, edges apart
proc boxes_meet {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  expr {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0}
}

# The index of each new cell's box that an M2 shape of the net meets, with
# the shape's middle height
proc m2_tracks {net boxes} {
  set found {}
  foreach shape [wire_m2_boxes $net] {
    set index 0
    foreach box $boxes {
      if {[boxes_meet $shape $box]} {
        lappend found $index [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
      }
      incr index
    }
  }
  return $found
}

# The M2 shapes of a placed cell, pins and obstructions, each grown by
# $grow on every side. The master's shapes are turned by the cell's
# orientation within its box; standard cells take R0, MX, MY and R180.
proc cell_m2_boxes {inst grow} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set box    [$inst getBBox]
  set x0     [$box xMin]
  set y0     [$box yMin]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "cell [$inst getName] has orientation $orient"
  }
  set shapes {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M2"} {
      lappend shapes $obstruction
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq "M2"} {
          lappend shapes $geometry
        }
      }
    }
  }
  set boxes {}
  foreach shape $shapes {
    set xl [$shape xMin]
    set xh [$shape xMax]
    set yl [$shape yMin]
    set yh [$shape yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
    }
    lappend boxes [list [expr {$x0 + $xl - $grow}] [expr {$y0 + $yl - $grow}] \
                        [expr {$x0 + $xh + $grow}] [expr {$y0 + $yh + $grow}]]
  }
  return $boxes
}

# Whether a wire has an M2 segment, or a via with a layer on M2, that
# meets one of the boxes
proc m2_meets {net boxes} {
  foreach shape [wire_m2_boxes $net] {
    foreach box $boxes {
      if {[boxes_meet $shape $box]} {
        return 1
      }
    }
  }
  return 0
}

if {$attempt == 1} {
  # The M2 shapes of the new cells, grown by the M2 spacing less one unit,
  # so that a held shape at the spacing or farther does not meet them
  set m2      [[ord::get_db_tech] findLayer M2]
  set grow    [expr {[$m2 getSpacing] - 1}]
  set boxes   {}
  set m2boxes {}
  set file [open $eco_build/patch/cells.txt]
  foreach line [split [read $file] \n] {
    set words [split $line]
    if {[lindex $words 0] ne "added"} continue
    set inst [$block findInst [lindex $words 1]]
    if {$inst eq "NULL"} {
      error "added cell [lindex $words 1] is missing from the database"
    }
    set box  [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend m2boxes {*}[cell_m2_boxes $inst $grow]
  }
  close $file

  # Tracks that lie inside a cell, between its rails
  set grid_y [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]
  set inner {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend inner [llength [lmap y $grid_y {expr {$y > $y0 && $y < $y1 ? $y : [continue]}}]]
  }

  # Nets whose pins span no new cell are passed over
  set area [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
                 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  set reach [ord::microns_to_dbu 10.0]
  set taken [dict create]
  set over  [dict create]
  set on_m2 {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $touched} continue
    set terms [$net getTermBBox]
    lassign $area x0 y0 x1 y1
    if {[$terms xMin] > $x1 + $reach || [$terms xMax] < $x0 - $reach ||
        [$terms yMin] > $y1 + $reach || [$terms yMax] < $y0 - $reach} continue
    foreach {index y} [m2_tracks $net $boxes] {
      dict set taken $index $y 1
      dict set over $index $net 1
    }
    if {[m2_meets $net $m2boxes]} {
      lappend on_m2 $net
    }
  }

  set crossing {}
  set blocked  0
  dict for {index nets} $over {
    set free [expr {[lindex $inner $index] - [dict size [dict get $taken $index]]}]
    if {$free < 1} {
      incr blocked
      lappend crossing {*}[dict keys $nets]
    }
  }
  puts "Route: [llength $on_m2] held nets have M2 within spacing of a new cell's M2 pin or obstruction and are\
    routed with the patched nets"
  set crossing [lsort -unique [concat $crossing $on_m2]]
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
    lappend touched $net
  }
  if {[llength $crossing]} {
    set file [open $report/released.txt w]
    puts $file [join [lmap net $crossing {$net getName}] \n]
    close $file
  }
  puts "Route: $blocked new cells have no free M2 track, [llength $crossing] held nets over them are routed with the\
    patched nets"
}

# The patched nets are routed globally in route_nets.tcl, once every other
# net is held. In a new session on a routed database the incremental
# router (global_route -start_incremental, -end_incremental) printed
# nothing and wrote no guide for the 76 new nets of the patch, and the
# detailed router then passed over them without a marker (runs r16 and
# r17).
puts "Route: [llength $touched] patched nets to route"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A marker against a held net's fixed shapes cannot clear in its attempt.
# In run r12 the first attempt kept 3 such markers from its fourth pass to
# its 55th, so every attempt but the last stops after 9 passes and hands on.
set pass_limit [expr {$attempt < $last ? {-droute_end_iter 9} : {}}]
source eco/route_nets.tcl

# Held nets named by DRT-1231 or by markers lose their wires and join the
# routed nets of the next attempt, in a new session, because a second
# detailed route in one session stopped with DRT-0218 on a released net.
# The patched nets lose theirs too, so that every attempt routes them
# afresh. The last attempt keeps what it routed.
if {($failed || $markers) && $attempt < $last} {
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
  error "detailed route stopped with DRT-1231 in the last attempt"
}
if {$markers} {
  error "$markers DRC markers are left after detailed routing"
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

# eco/check_routes.tcl reads the result in a session of its own
write_db $report/routed_$attempt.odb

report_wire_length -summary -detailed_route
