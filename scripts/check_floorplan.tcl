# ----------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets on placed and final databases
# ----------------------------------------------------------------------------

source flow/session.tcl
source flow/scan.tcl

set database $build/place/place.odb

# Another database, such as the final one, in place of the placed one
if {[info exists ::env(FLOORPLAN_DATABASE)]} {
  set database $::env(FLOORPLAN_DATABASE)
}
if {![file exists $database]} {
  error "no database at $database"
}

# A database that must hold routes, so that none found is a failure
set routed_database [expr {[info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED)}]

read_kit
read_db $database
read_constraints $func_sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

puts "check_floorplan: $database"

# Every item names the database it was judged on
set stage  [file tail $database]
set passed 0
set failed 0
proc judge {name ok detail} {
  global passed failed stage
  if {$ok} {
    incr passed
    puts "pass  $name  $stage  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $stage  $detail"
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# Boxes as {xmin ymin xmax ymax} in dbu
proc corners {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Centre of the named signal pins of an instance, in dbu
proc pin_centre {inst pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "[$inst getName] has no pin $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
set banks  [dict create]
set queues [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {$master eq $bank_master && [llength $numbers] == 1} {
    dict set banks [lindex $numbers 0] $inst
  } elseif {$master eq $queue_master && [llength $numbers] == 1} {
    set kind [expr {[string match *ingress* [$inst getName]] ? "ingress" : "egress"}]
    dict set queues $kind,[lindex $numbers 0] $inst
  }
}
judge macros [expr {[dict size $banks] == 8 && [dict size $queues] == 16 && [llength $macros] == 24}] \
  "[dict size $banks] banks and [dict size $queues] queues of [llength $macros] macros"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Fill and decap cells are left out, so the figure means the same on the
# placed and the final database
set core_area  [area $core]
set macro_area 0.0
set cell_area  0.0
set fill       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}

set property [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
if {$property eq "NULL"} {
  judge start_utilization 0 "the database does not record the synthesized cell area"
} else {
  set start [expr {([$property getValue] + $macro_area) / $core_area}]
  judge start_utilization [expr {abs($start - $utilization) <= 0.005}] \
    [format "%.1f%% of the core, from the synthesized cell area recorded at the floorplan (target %.0f%%)" \
       [expr {100 * $start}] [expr {100 * $utilization}]]
}

set placed [expr {($cell_area + $macro_area) / $core_area}]
judge placed_utilization [expr {$placed <= $placed_utilization_limit}] \
  [format "%.1f%% of the core with taps, scan and repair, %d fill cells left out (at most %.0f%%)" \
     [expr {100 * $placed}] $fill [expr {100 * $placed_utilization_limit}]]

set shape [expr {[microns [$core dx]] / [microns [$core dy]]}]
judge aspect [expr {$shape >= [lindex $aspect_range 0] && $shape <= [lindex $aspect_range 1]}] \
  [format "core %.2f x %.2f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $shape]

# ----------------------------------------------------------------------------
# Channels and keep-outs
# ----------------------------------------------------------------------------

# Every macro's pin face has a channel free of other macros, and no cell
# stands within a macro's halo.
set depth [expr {int([ord::microns_to_dbu $bank_channel])}]
set halo  [expr {int([ord::microns_to_dbu $macro_halo])}]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [pin_centre $inst *] x y
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$x < $middle} {
    set channel [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  set blocked {}
  foreach other $macros {
    if {$other ne $inst && [overlaps $channel [corners [$other getBBox]]]} {
      lappend blocked [$other getName]
    }
  }
  judge channel/[$inst getName] [expr {![llength $blocked]}] \
    "$bank_channel um before the pin face[expr {[llength $blocked] ? ", blocked by $blocked" : ""}]"
}

set zones [lmap macro $macros {
  lassign [corners [$macro getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [corners [$inst getBBox]]
  foreach zone $zones {
    if {[overlaps $box $zone]} {
      incr intruders
      break
    }
  }
}
judge halo [expr {$intruders == 0}] "$intruders cells, taps and fill included, within $macro_halo um of a macro"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# North row B4 to B7 upright and south row B0 to B3 mirrored, so that the
# read data pins of both rows face the central band between them
set centre [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach index [lsort -integer [dict keys $banks]] {
  set inst   [dict get $banks $index]
  set box    [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set north  [expr {$middle > $centre}]
  set want   [expr {$north ? "R0" : "MX"}]
  lassign [pin_centre $inst "$bank_read_pins*"] x y
  set facing [expr {$north ? $y < $middle : $y > $middle}]
  set row    [expr {$north ? "north" : "south"}]
  judge orientation/bank$index [expr {$facing && [$inst getOrient] eq $want && $north == ($index >= 4)}] \
    "$row row, [$inst getOrient], read pins [expr {$facing ? "face" : "turn away from"}] the central band"
}

# Queue pins face the core
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
dict for {key inst} $queues {
  set box [$inst getBBox]
  lassign [pin_centre $inst *] x y
  set west   [expr {[$box xMax] < $middle}]
  set facing [expr {$west ? $x > ([$box xMin] + [$box xMax]) / 2.0 : $x < ([$box xMin] + [$box xMax]) / 2.0}]
  judge orientation/[string map {, ""} $key] $facing \
    "[expr {$west ? "west" : "east"}] column, [$inst getOrient], pins [expr {$facing ? "face" : "turn away from"}] the core"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Socket ports 0 to 3 west and 4 to 7 east, the rest south
set wrong {}
set heights [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  if {[regexp {^sock(\d)_(rx|tx)_} $name -> port direction]} {
    set want [expr {$port < 4 ? "west" : "east"}]
    set kind [expr {$direction eq "rx" ? "ingress" : "egress"}]
    dict lappend heights $port,$kind [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    set want south
  }
  if {$edge ne $want} {
    lappend wrong "$name ($edge)"
  }
}
judge pin_sides [expr {![llength $wrong]}] \
  "[llength [$block getBTerms]] ports[expr {[llength $wrong] ? ", on the wrong edge: [lrange $wrong 0 9]" : ""}]"

# Ports in order from north to south, each queue level with its pins
foreach side {{0 1 2 3} {4 5 6 7}} {
  set means [lmap port $side {
    set values [concat [dict get $heights $port,ingress] [dict get $heights $port,egress]]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  judge pin_order/[join $side ""] [expr {$means eq [lsort -real -decreasing $means]}] \
    "mean heights [lmap mean $means {format %.1f [microns [expr {int($mean)}]]}] um"
}
for {set port 0} {$port < 8} {incr port} {
  foreach kind {ingress egress} {
    set low  [tcl::mathfunc::min {*}[dict get $heights $port,$kind]]
    set high [tcl::mathfunc::max {*}[dict get $heights $port,$kind]]
    set box  [[dict get $queues $kind,$port] getBBox]
    judge queue_height/$kind$port [expr {[$box yMin] <= $high && [$box yMax] >= $low}] \
      [format "pins from %.1f to %.1f um, queue from %.1f to %.1f um" [microns [expr {int($low)}]] \
         [microns [expr {int($high)}]] [microns [$box yMin]] [microns [$box yMax]]]
  }
}

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------

set reserved [$tech findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands [corners $box]
  }
}
# Tracks 0 to 31 of every 96 lie inside a band
set tracks  [[$block findTrackGrid $reserved] getGridX]
set blocked 0
set missing 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  set track  [lindex $tracks $index]
  set inside 0
  foreach band $bands {
    if {$track > [lindex $band 0] && $track < [lindex $band 2]} {
      set inside 1
      break
    }
  }
  incr blocked $inside
  if {!$inside && $index % $reserved_period < $reserved_tracks} {
    incr missing
  }
}
set share [expr {double($blocked) / [llength $tracks]}]
judge reserved_tracks [expr {$missing == 0 && $share >= 0.33}] \
  [format "%d of %d %s tracks in %d bands, %.1f%%, %d reserved tracks uncovered" \
     $blocked [llength $tracks] $reserved_layer [llength $bands] [expr {100 * $share}] $missing]

set entering 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $reserved} continue
      foreach band $bands {
        if {[overlaps [corners $shape] $band]} {
          incr entering
        }
      }
    }
  }
}
judge reserved_free [expr {$entering == 0}] "$entering supply shapes enter the bands"

# Routed wires and vias of every net. A V6 via puts M7 metal at its top
# and a V7 via at its bottom.
set routed     0
set metal      0
set intruders  [dict create]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator   [odb::dbWirePathItr]
set decoder    [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set boxes {}

  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $reserved} {
          lappend boxes [corners $shape]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [[$path_shape cget -point] getX]
      set y [[$path_shape cget -point] getY]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $reserved} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }

  # The path iterator skips the router's patches, so the decoder gives each
  # patch's point and layer. The offsets are read from the wire's own
  # entries, where opcode 14 (RECT) is followed by three operands.
  set patches {}
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode == $::odb::dbWireDecoder_RECT} {
      lappend patches [list [expr {[$decoder getLayer] eq $reserved}] {*}[$decoder getPoint]]
    }
  }
  if {[lsearch -index 0 $patches 1] >= 0} {
    set entries {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) == 14} {
        lappend entries $index
      }
    }
    if {[llength $entries] != [llength $patches]} {
      error "[$net getName]: [llength $patches] patches decoded but [llength $entries] found in the wire"
    }
    foreach patch $patches index $entries {
      lassign $patch on_reserved x y
      if {!$on_reserved} continue
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
      lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }

  incr metal [llength $boxes]
  foreach box $boxes {
    foreach band $bands {
      if {[overlaps $box $band]} {
        dict incr intruders [$net getName]
        break
      }
    }
  }
}

set entering [tcl::mathop::+ 0 {*}[dict values $intruders]]
if {!$routed} {
  judge reserved_routes [expr {!$routed_database}] \
    "0 routed nets read, [expr {$routed_database ? "but this database must be routed" : "so no wire can enter the bands"}]"
} else {
  judge reserved_routes [expr {$entering == 0}] \
    "$entering of $metal $reserved_layer wire, via and patch shapes of $routed routed nets enter the bands[expr {$entering ? ", nets [lrange [dict keys $intruders] 0 4]" : ""}]"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] lowest highest
set low_level  [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
judge routing_layers [expr {$lowest eq "M2" && $highest eq "M7" &&
                            [$block getMinRoutingLayer] == $low_level && [$block getMaxRoutingLayer] == $high_level}] \
  "flow $signal_layers, database levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

set outside {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply ? [$box getTechLayer] ne $reserved : $level < $low_level || $level > $high_level} {
        lappend outside [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $high_level} {
        lappend outside [$net getName]
      }
    }
  }
}
judge layers [expr {![llength $outside]}] \
  "pins and straps within $lowest to $highest, supply pins on $reserved_layer[expr {[llength $outside] ? ", outside: [lsort -unique $outside]" : ""}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs and output ports that a net reaches through buffers and
# inverters
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found flop $inst
    }
  }
  return $found
}

set scan_flops [dict create]
set plain      {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFFHQN* $master] && ![scan_excluded [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
judge scan_replaced [expr {![llength $plain]}] \
  "[dict size $scan_flops] scan flops, [llength $plain] plain flops left outside the excluded ones"

set clk_chains [expr {$scan_chains - $scan_ctl_chains}]
set chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    judge chain$chain 0 "no scan_in\[$chain\] port"
    continue
  }
  set net    [$bterm getNet]
  set order  {}
  set ending ""
  set broken ""
  while {$ending eq "" && $broken eq ""} {
    set flops {}
    set ports {}
    foreach {kind object} [scan_loads $net] {
      if {$kind eq "flop"} {
        lappend flops $object
      } elseif {[string match scan_out* $object]} {
        lappend ports $object
      }
    }
    if {[llength $flops] == 1 && ![llength $ports]} {
      set inst [lindex $flops 0]
      if {[dict get $scan_flops [$inst getName]]} {
        set broken "[$inst getName] appears twice"
      }
      dict set scan_flops [$inst getName] 1
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $ports] == 1 && ![llength $flops]} {
      set ending [lindex $ports 0]
    } else {
      set broken "[llength $flops] scan inputs and [llength $ports] scan outputs after [llength $order] flops"
    }
  }

  set clocks [lsort -unique [lmap inst $order {
    lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_property $clock full_name}
  }]]
  set want     [expr {$chain < $clk_chains ? "clk" : "clk_ctl"}]
  set excluded {}
  foreach inst $order {
    if {[scan_excluded [$inst getName]]} {
      lappend excluded [$inst getName]
    }
  }
  set ok [expr {$broken eq "" && $ending eq "scan_out\[$chain\]" && [llength $order] >= 1 &&
                [llength $order] <= $scan_chain_limit && $clocks eq $want && ![llength $excluded]}]
  judge chain$chain $ok [string trim "[llength $order] flops on $clocks to $ending $broken [expr {[llength $excluded] ? "holds [lrange $excluded 0 2]" : ""}]"]
  incr chains
}

set missed {}
dict for {name seen} $scan_flops {
  if {!$seen} {
    lappend missed $name
  }
}
judge chain_cover [expr {$chains == $scan_chains && ![llength $missed]}] \
  "$chains chains, [llength $missed] scan flops on no chain[expr {[llength $missed] ? ": [lrange $missed 0 4]" : ""}]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
