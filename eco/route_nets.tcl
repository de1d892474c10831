# ----------------------------------------------------------------------------
# route_nets.tcl    Detailed routing of the ECO's unwired nets only
# ----------------------------------------------------------------------------

# A plain detailed route of the patched block reroutes the whole die from
# its routed wires, which took over 30 GB and about 95 minutes a pass on
# this block (run r08). Every net that keeps its wires is therefore held
# as special wires, which the router takes as fixed shapes, or set aside
# when it is far from the unwired nets, and gets its own wire and guides
# back afterwards. Held nets beside the unwired nets' guides, and those
# that an earlier attempt's check named, keep their wires as FIXED wires
# of regular nets instead.

set report $eco_build/route

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Each shape of the wire becomes a special box, a segment with its
# extension, a via or a patch, and the wire itself is detached and kept
proc hold_net {net} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set entry [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $entry]} {
      set shape [$entry cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }

  # The path shapes leave out the router's patches (RECT in the DEF). The
  # decoder gives their point and layer, and the raw stream their offsets,
  # since Tcl cannot read them from the decoder. Opcode 14 is WOP_RECT.
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  if {[llength $offsets]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set patch 0
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$code == $odb::dbWireDecoder_RECT} {
        lassign [lindex $offsets $patch] x0 y0 x1 y1
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}] NONE
        incr patch
      }
    }
    if {$patch != [llength $offsets]} {
      error "net [$net getName]: $patch of [llength $offsets] patches decoded"
    }
  }

  odb::dbWire_detach $wire
  $net setSpecial
  return $wire
}

# The raw words of a wire, to compare it before and after routing
proc wire_words {wire} {
  set words {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

proc release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

set unwired {}
set wired   {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} {
    lappend unwired $net
  } else {
    lappend wired $net
  }
}

source eco/extent.tcl

# Boxes are counted in 5 um bins. An unwired net marks the bins of its
# boxes and two bins round them, and a held net is near when its extent,
# one bin larger on each side, meets a marked bin: within 10 to 15 um.
set bin [ord::microns_to_dbu 5.0]

proc mark_bins {near_name box} {
  global bin
  upvar 1 $near_name near
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 / $bin - 2}]} {$x <= $x1 / $bin + 2} {incr x} {
    for {set y [expr {$y0 / $bin - 2}]} {$y <= $y1 / $bin + 2} {incr y} {
      dict set near $x,$y 1
    }
  }
}

proc is_near {extent near} {
  global bin
  lassign $extent x0 y0 x1 y1
  for {set x [expr {$x0 / $bin - 1}]} {$x <= $x1 / $bin + 1} {incr x} {
    for {set y [expr {$y0 / $bin - 1}]} {$y <= $y1 / $bin + 1} {incr y} {
      if {[dict exists $near $x,$y]} {
        return 1
      }
    }
  }
  return 0
}

# The router took the shapes of all 67,000 held nets and passed 8.5 GB at
# 3 threads, so a held net far from every unwired net is set aside: its
# wire is detached and kept, without shapes. Before the global route only
# the unwired nets' pin boxes are known, and they choose the nets held for
# it. A routed net can leave its pin box, and in run r20 one left it and
# shorted a net set aside this way on M6, so after the global route the
# unwired nets' guides choose again, and a net set aside near them gets
# its shapes before the detailed route.
# Held nets that an earlier check named were regular routing in run
# r22a, and the router could move their wires anywhere along their
# guides: one, 50 um long, was moved beside a net set aside far from every
# unwired net and shorted it on M5. They are fixed wires now (below), and
# their guides still choose the held nets, as the unwired nets' pin boxes
# and guides do.
set regular_nets {}
if {[file exists $report/regular.txt]} {
  set file [open $report/regular.txt]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend regular_nets $net
    }
  }
  close $file
}

set near [dict create]
foreach net $unwired {
  set box [$net getTermBBox]
  if {[$box xMin] <= [$box xMax]} {
    mark_bins near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net $regular_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    mark_bins near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set held   [dict create]
set aside  [dict create]
foreach net $wired {
  set extent [net_extent $net]
  if {[is_near $extent $near]} {
    dict set held $net [hold_net $net]
  } else {
    set wire [$net getWire]
    odb::dbWire_detach $wire
    $net setSpecial
    dict set held $net $wire
    dict set aside $net $extent
  }
}
puts "Route: [llength $unwired] nets without wires, [expr {[dict size $held] - [dict size $aside]}] nets held as\
  fixed shapes, [dict size $aside] set aside"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router sees only the unwired nets, with the held shapes as
# obstructions
global_route -allow_congestion -resistance_aware -congestion_report_file $report/congestion_$attempt.rpt

# A net without guides is passed over by the detailed router without a
# marker, so every unwired net with two pins or more must have some
set unguided {}
foreach net $unwired {
  if {[$net getTermCount] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] unwired nets have no global route guides, for example [lrange $unguided 0 4]"
}

# Nets set aside near the unwired nets' guides get their shapes
set near [dict create]
foreach net $unwired {
  set box [$net getTermBBox]
  if {[$box xMin] <= [$box xMax]} {
    mark_bins near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    mark_bins near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net $regular_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    mark_bins near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set joined 0
dict for {net extent} $aside {
  if {[is_near $extent $near]} {
    $net clearSpecial
    [dict get $held $net] attach $net
    dict set held $net [hold_net $net]
    dict unset aside $net
    incr joined
  }
}
puts "Route: $joined nets set aside lie near the unwired nets' guides and are held as fixed shapes,\
  [dict size $aside] stay aside"

# Held nets beside the unwired nets' guides. The detailed router keeps
# every rule to the wires of regular nets, but no corner spacing or
# end-of-line rule to special wires, so an unwired net routed beside a
# held net's special wire could end at its corner (run r20: 10 pairs;
# run r22c: 5 pairs left after six attempts, since each attempt routes the
# unwired nets afresh, beside other held nets). The router keeps a net to
# its guides, and a held net whose wire meets an unwired net's guide grown
# by two GCells on each side keeps its wire as a FIXED wire of a regular
# net, which the router checks every rule against and never rips up. With
# the guides of run r22e's fifth attempt that selects about 4,900 of the
# 40,000 held nets (4,100 with no growth, 5,500 with four GCells); all of
# them as fixed wires took the router past 18.8 GB (run r22d). A held net
# without guides stays special wires, since the router passes over a
# regular net without guides.
source eco/wire_type.tcl
set grid  [$block getGCellGrid]
set steps [$grid getGridX]
set gcell [expr {[lindex $steps 1] - [lindex $steps 0]}]
set grow  2
set beside [dict create]
foreach net $unwired {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $gcell - $grow}]} {$x <= [$box xMax] / $gcell + $grow} {incr x} {
      for {set y [expr {[$box yMin] / $gcell - $grow}]} {$y <= [$box yMax] / $gcell + $grow} {incr y} {
        dict set beside $x,$y 1
      }
    }
  }
}

# Whether one of a held net's special boxes meets a marked GCell
proc meets_beside {net} {
  global gcell beside
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      for {set x [expr {[$box xMin] / $gcell}]} {$x <= [$box xMax] / $gcell} {incr x} {
        for {set y [expr {[$box yMin] / $gcell}]} {$y <= [$box yMax] / $gcell} {incr y} {
          if {[dict exists $beside $x,$y]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set regular [dict create]
set unguided 0
dict for {net wire} $held {
  if {[dict exists $aside $net] || ![meets_beside $net]} continue
  if {![llength [$net getGuides]]} {
    incr unguided
    continue
  }
  release_net $net
  $wire attach $net
  set_wire_type $net FIXED
  dict set regular $net [wire_words $wire]
  dict unset held $net
}
puts "Route: [dict size $regular] held nets meet an unwired net's guide grown by $grow GCells and keep their wires\
  as fixed wires, $unguided such nets without guides stay special wires"

# A held net that eco/check_routes.tcl named beside a routed net in an
# earlier attempt keeps its wire as a FIXED wire too, wherever it lies.
# As plain regular routing such nets were ripped up wherever the router's
# own run found a marker on them, far from the patch too, and then ended
# beside other held nets (run r22c). With fixed wires the router's first
# three passes run in its incremental mode, which routes only nets without
# wires. Every net within 1 um of the unwired nets' guides as regular
# routing (16,172 nets, run r21) took 28.6 GB in the first fifth of the
# first pass, as the whole block did in run r08, and every held net as a
# fixed wire (36,295 nets, run r22d) 18.8 GB; both were stopped.
set by_check 0
if {[file exists $report/regular.txt]} {
  set file [open $report/regular.txt]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $held $net] || ![llength [$net getGuides]]} continue
    set wire [dict get $held $net]
    release_net $net
    $wire attach $net
    set_wire_type $net FIXED
    dict set regular $net [wire_words $wire]
    dict unset held $net
    dict unset aside $net
    incr by_check
  }
}
puts "Route: $by_check held nets named by an earlier check keep their wires as fixed wires"

# Held nets keep their guides in the database, but the detailed router
# must not see them, so they are taken out here and put back afterwards
set guides [dict create]
dict for {net wire} $held {
  dict set guides $net [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
  }]
  $net clearGuides
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The base fill is about 880,000 of the 957,000 instances, and the router
# kept all of them, up to 9.4 GB at 4 threads. Fill has no pin or wire
# that routing needs, so it is taken out here and put back afterwards
# under its own name.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers
puts "Route: [llength $fill] fill cells taken out"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router writes access points back for every pin, and crashed there
# (signal 11 in dbITerm::setAccessPoint) on those kept in the database.
foreach iterm [$block getITerms] {
  $iterm clearPrefAccessPoints
}

# Keep-outs. The router's own checks miss some corner spacing pairs that
# its checker finds afterwards, between a routed net and a fixed wire as
# much as between two routed nets (run r24, attempt 2: _01294_ beside the
# fixed wire of axi_wdata[0], and clknet_leaf_169_clk_regs beside the
# routed _42341_, both on M3 at via ends, with 0 markers of the router's
# own). The routed nets of each attempt are routed afresh on the same
# guides and come out the same, so such a pair stays. eco/check_routes.tcl
# lists the box of each marker between two nets that names a routed net,
# and here each box, grown by its layer's minimum spacing, is a routing
# obstruction on its layer during the detailed route, which the routed
# nets must keep their spacing to. The obstructions are removed again
# before anything is written.
set keepouts {}
if {[file exists $report/keepout.txt]} {
  set file [open $report/keepout.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || ![string is integer -strict $y1]} {
      error "keepout.txt: line '$line' is not a layer and four numbers"
    }
    set grow [$layer getSpacing]
    lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
      [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }
  close $file
}
puts "Route: [llength $keepouts] keep-outs at markers of earlier checks"

# DRT-1231 (a pin without access point) can stop the router on a held
# net, and a held net's fixed shapes can leave markers that the router
# cannot clear. Such held nets are named in retry_nets. A pin of an
# unwired net without access stops the stage.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report/drc.rpt -output_maze $report/maze.log -verbose 1 {*}$pass_limit} \
  message]
set log [utl::teeStringEnd]

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

set named {}
if {$failed} {
  if {$message ne "DRT-1231"} {
    error "detailed route: $message"
  }
  foreach {-> inst_name pin_name} [regexp -all -inline {No access point for (\S+)/([^/\s]+) \(} $log] {
    set inst  [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $inst_name/$pin_name, which the database does not have"
    }
    lappend named [$iterm getNet]
  }
  set markers -1
} else {
  set markers [drt::detailed_route_num_drvs]
  if {$markers} {
    set file [open $report/drc.rpt]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend named $net
      }
    }
    close $file
  }
}

# A fixed wire cannot move either, and a marker between it and an unwired
# net stayed through all nine passes of an attempt (run r24, attempt 1: 4
# markers of net16536 and eco_scrub_read_select_n_hold_0_output on M2), so
# a fixed-wire net that a marker names is routed with the patched nets in
# the next attempt too.
set retry_nets {}
foreach net [lsort -unique $named] {
  if {[dict exists $held $net] || [dict exists $regular $net]} {
    lappend retry_nets [$net getName]
  } elseif {$failed} {
    error "a pin of unwired net [$net getName] has no access point"
  }
}
if {$failed && ![llength $retry_nets]} {
  error "detailed route stopped with DRT-1231 on no pin that could be found"
}

# ----------------------------------------------------------------------------
# Held nets back
# ----------------------------------------------------------------------------

# Regular nets whose wires the router changed are checked with the
# routed nets (eco/check_routes.tcl)
set rerouted {}
dict for {net words} $regular {
  if {[$net getWire] eq "NULL" || [wire_words [$net getWire]] ne $words} {
    lappend rerouted [$net getName]
  } else {
    set_wire_type $net ROUTED
  }
}
if {[llength $rerouted]} {
  error "the detailed router changed the fixed wires of [llength $rerouted] nets, for example [lrange $rerouted 0 4]"
}
set file [open $report/rerouted_$attempt.txt w]
puts $file [join $rerouted \n]
close $file
puts "Route: the router changed the wires of [llength $rerouted] fixed nets"

set rewired 0
dict for {net wire} $held {
  release_net $net
  if {[$net getWire] ne "NULL"} {
    incr rewired
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  foreach guide [dict get $guides $net] {
    lassign $guide layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}
if {$rewired} {
  error "the detailed router wrote wires on $rewired held nets"
}

foreach cell $fill {
  lassign $cell name master x y orient status
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_connect
puts "Route: [dict size $held] held nets have their own wires back,\
  [expr {$failed ? "the router stopped with DRT-1231" : "$markers DRC markers"}],\
  [llength $retry_nets] held nets named"
