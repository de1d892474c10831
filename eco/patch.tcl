# ----------------------------------------------------------------------------
# patch.tcl    Functional patch of the scrub revision on the base database
# ----------------------------------------------------------------------------

source flow/session.tcl
source eco/netlist.tcl

foreach name {ECO_BUILD ECO_BASE_NETLIST ECO_NETLIST ECO_BASE_CHAINS ECO_THREADS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set eco_build $::env(ECO_BUILD)
set report    $eco_build/patch
file mkdir $report
set_thread_count $::env(ECO_THREADS)

read_kit
read_db $eco_build/start/start.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlists and signatures
# ----------------------------------------------------------------------------

netlist::read_functions $slow_libs

# Macro outputs, which the Verilog netlists do not mark
set block_outputs [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock]} continue
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend pins [netlist::plain [$mterm getName]]
      }
    }
    dict set block_outputs [$master getName] $pins
  }
}

# A database routed from older RTL can name a register apart from the
# base netlist. ECO_LEAF_ALIASES pairs such names, database name first.
set aliases [expr {[info exists ::env(ECO_LEAF_ALIASES)] ? $::env(ECO_LEAF_ALIASES) : {}}]

netlist::read_verilog_netlist base $::env(ECO_BASE_NETLIST) $block_outputs
netlist::read_verilog_netlist eco  $::env(ECO_NETLIST) $block_outputs
netlist::read_database_netlist data $aliases
foreach tag {base eco data} {
  netlist::sort_gates $tag
  netlist::simulate $tag
}
netlist::index_readers data
netlist::index_readers eco

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------

# An endpoint changes when the patched netlist computes another function
# there than the base netlist, or exists only in the patched one. Scan
# outputs are tied in both netlists and stitched in the database.
set targets {}
set added   {}
foreach key [lsort [array names eco endpoint,*]] {
  set endpoint [string range $key 9 end]
  if {[string match port/scan_out* $endpoint]} continue
  if {![info exists base($key)]} {
    lappend targets $endpoint
    lappend added   $endpoint
  } elseif {$eco(value,$eco($key)) != $base(value,$base($key))} {
    lappend targets $endpoint
  }
}
foreach key [array names base endpoint,*] {
  if {![info exists eco($key)]} {
    error "endpoint [string range $key 9 end] of the base netlist is gone from the patched one"
  }
}
puts "Patch: [llength $targets] endpoints changed, [llength $added] of them on new registers"
foreach endpoint $targets {
  puts "Patch: changed $endpoint"
}

# Endpoints of the database that differ from the patched netlist before
# the patch, outside the change
set foreign {}
foreach key [array names eco endpoint,*] {
  set endpoint [string range $key 9 end]
  if {$endpoint in $targets || [string match port/scan_out* $endpoint]} continue
  if {![info exists data($key)] || $eco(value,$eco($key)) != $data(value,$data($key))} {
    lappend foreign $endpoint
  }
}
puts "Patch: [llength $foreign] unchanged endpoints differ between the database and the base netlist"
foreach endpoint [lrange $foreign 0 19] {
  puts "Patch: differs $endpoint"
}

# ----------------------------------------------------------------------------
# Matching nets
# ----------------------------------------------------------------------------

# Database nets by value, the first in evaluation order kept, so that a
# match is the root of a buffer tree rather than one of its branches
set values [dict create]
foreach key [array names data driver,*] {
  if {[lindex $data($key) 0] eq "leaf"} {
    set net [string range $key 7 end]
    dict set values $data(value,$net) $net
  }
}
foreach name $data(gates) {
  foreach {pin net} [lindex $data(gate,$name) 2] {
    if {![dict exists $values $data(value,$net)]} {
      dict set values $data(value,$net) $net
    }
  }
}

# A match of a value with few ones or few zeros is taken only when both
# nets depend on the same leaves.
set trust_bits 8
proc trusted {net other} {
  global eco data trust_bits
  set ones [netlist::ones $eco(value,$net)]
  if {$ones >= $trust_bits && $ones <= $netlist::width - $trust_bits} {
    return 1
  }
  set leaves [netlist::support eco $net 4000]
  return [expr {$leaves ne "" && $leaves eq [netlist::support data $other 4000]}]
}

# Database net of the same function as a net of the patched netlist, and
# whether it is inverted
proc locate {net} {
  global eco values located
  if {[info exists located($net)]} {
    return $located($net)
  }
  set value $eco(value,$net)
  set found ""
  if {[dict exists $values $value] && [trusted $net [dict get $values $value]]} {
    set found [list [dict get $values $value] 0]
  } else {
    set inverse [expr {$value ^ $netlist::mask}]
    if {[dict exists $values $inverse] && [trusted $net [dict get $values $inverse]]} {
      set found [list [dict get $values $inverse] 1]
    }
  }
  set located($net) $found
  return $found
}

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------

# New cells of the patch: NAME {master pins}, pins mapping pin to net
set new_cells [dict create]
set new_nets  {}

proc add_cell {name master pins} {
  global new_cells data
  dict set new_cells $name [list $master $pins]
}

# Database net that carries a net of the patched netlist, copying the
# gates of its cone that the database lacks
proc build {net} {
  global eco data built new_nets added_registers
  if {[info exists built($net)]} {
    return $built($net)
  }
  set driver $eco(driver,$net)
  if {[lindex $driver 0] eq "leaf" && [lindex [split [lindex $driver 1] /] 0] in $added_registers} {
    set result eco_$net
    lappend new_nets $result
  } elseif {[llength [set match [locate $net]]]} {
    lassign $match result inverted
    if {$inverted} {
      set inverter eco_inverter_[llength $new_nets]
      set output   eco_$net
      lappend new_nets $output
      add_cell $inverter INVx1_ASAP7_75t_R [list A $result Y $output]
      set result $output
    }
  } elseif {[lindex $driver 0] eq "leaf"} {
    error "leaf [lindex $driver 1] of the patched netlist has no net in the database"
  } else {
    set gate [lindex $driver 0]
    lassign $eco(gate,$gate) master gate_inputs gate_outputs
    set pins {}
    foreach {pin input} $gate_inputs {
      lappend pins $pin [build $input]
    }
    foreach {pin output} $gate_outputs {
      set built($output) eco_$output
      lappend new_nets eco_$output
      lappend pins $pin eco_$output
    }
    add_cell eco_$gate $master $pins
    set result eco_$net
  }
  set built($net) $result
  return $result
}

set added_registers [lsort -unique [lmap endpoint $added {lindex [split $endpoint /] 0}]]

# Adds the new cells to the database's netlist, moves the readers of each
# net in moves (old net to new net), and times the netlist again
proc update_netlist {moves} {
  global data new_cells entered values endpoints_of
  dict for {name cell} $new_cells {
    if {[info exists entered($name)]} continue
    set entered($name) 1
    lassign $cell master pins
    netlist::add_instance data $name $master $pins 0
  }
  global pin_moves
  dict for {old new} $moves {
    if {[info exists data(reader,$old)]} {
      foreach reader [lsort -unique $data(reader,$old)] {
        lassign $data(gate,$reader) master gate_inputs gate_outputs
        foreach {pin input} $gate_inputs {
          if {$input eq $old} {
            lappend pin_moves $reader/$pin $new
          }
        }
        set gate_inputs [lmap item $gate_inputs {expr {$item eq $old ? $new : $item}}]
        set data(gate,$reader) [list $master $gate_inputs $gate_outputs]
      }
    }
    if {[dict exists $endpoints_of $old]} {
      foreach endpoint [dict get $endpoints_of $old] {
        lappend pin_moves $endpoint $new
        set data(endpoint,$endpoint) $new
      }
    }
  }
  netlist::sort_gates data
  netlist::index_readers data
  index_endpoints
}

# Value of a new net: a copy carries that of its net in the patched
# netlist, an inverter the inverse of its input
proc new_value {net} {
  global data eco values
  if {![info exists data(value,$net)]} {
    if {[string match *_inverted $net]} {
      set data(value,$net) [expr {[new_value [string range $net 0 end-9]] ^ $netlist::mask}]
    } else {
      set data(value,$net) $eco(value,[string range $net 4 end])
    }
    if {![dict exists $values $data(value,$net)]} {
      dict set values $data(value,$net) $net
    }
  }
  return $data(value,$net)
}

proc index_endpoints {} {
  global data endpoints_of
  set endpoints_of [dict create]
  foreach key [array names data endpoint,*] {
    dict lappend endpoints_of $data($key) [string range $key 9 end]
  }
}
index_endpoints

# Values of the patched netlist, either polarity
set eco_values [dict create]
foreach key [array names eco value,*] {
  dict set eco_values $eco($key) 1
  dict set eco_values [expr {$eco($key) ^ $netlist::mask}] 1
}

# Unmatched nets of the patched netlist in the cone of a net, the gates
# that a copy of it would need
proc unmatched {net} {
  global eco unmatched_cone added_registers
  if {[info exists unmatched_cone($net)]} {
    return $unmatched_cone($net)
  }
  set unmatched_cone($net) {}
  set driver $eco(driver,$net)
  if {[lindex $driver 0] eq "leaf" || [llength [locate $net]]} {
    return {}
  }
  set cone [list $net]
  foreach {pin input} [lindex $eco(gate,[lindex $driver 0]) 1] {
    lappend cone {*}[unmatched $input]
  }
  set unmatched_cone($net) [lsort -unique $cone]
  return $unmatched_cone($net)
}

# Endpoints still wrong in the database
proc wrong_targets {} {
  global targets added eco data
  set wrong {}
  foreach endpoint $targets {
    if {$endpoint in $added} continue
    if {$data(value,$data(endpoint,$endpoint)) != $eco(value,$eco(endpoint,$endpoint))} {
      lappend wrong $endpoint
    }
  }
  return $wrong
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# A change in the RTL replaces a few signals, and the logic behind them is
# unchanged. Each round looks for a database net of the old function whose
# gate reads matched nets only, and for a small new cone of the patched
# netlist that, put in its place, makes changed endpoints right and leaves
# every other endpoint as it was. The closest pairs by value go first.
set largest_cone  8
set moves_made    0
set pin_moves     {}
while {[llength [set wrong [wrong_targets]]]} {
  set old_nets [dict create]
  set new_nets_seen [dict create]
  foreach endpoint $wrong {
    foreach net [unmatched $eco(endpoint,$endpoint)] {
      if {[llength [unmatched $net]] <= $largest_cone} {
        dict set new_nets_seen $net 1
      }
    }
    set stack [list $data(endpoint,$endpoint)]
    set seen  [dict create]
    while {[llength $stack]} {
      set net   [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen $net] || [dict exists $eco_values $data(value,$net)]} continue
      dict set seen $net 1
      set driver $data(driver,$net)
      if {[lindex $driver 0] eq "leaf"} continue
      set frontier 1
      foreach {pin input} [lindex $data(gate,[lindex $driver 0]) 1] {
        if {![dict exists $eco_values $data(value,$input)]} {
          set frontier 0
          lappend stack $input
        }
      }
      if {$frontier} {
        dict set old_nets $net 1
      }
    }
  }

  set pairs {}
  foreach old [dict keys $old_nets] {
    foreach new [dict keys $new_nets_seen] {
      set difference [netlist::ones [expr {$data(value,$old) ^ $eco(value,$new)}]]
      set inverse    [expr {$netlist::width - $difference}]
      if {$difference < $netlist::width / 8} {
        lappend pairs [list $difference $old $new 0]
      } elseif {$inverse < $netlist::width / 8} {
        lappend pairs [list $inverse $old $new 1]
      }
    }
  }

  # Pairs whose changes do not meet are taken together in one round
  set accepted {}
  set claimed  [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair difference old new inverted
    if {[dict exists $claimed $old]} continue
    set value [expr {$inverted ? $eco(value,$new) ^ $netlist::mask : $eco(value,$new)}]
    set changed [netlist::propagate data $old $value]
    set fixed  0
    set broken 0
    dict for {net net_value} $changed {
      if {[dict exists $claimed $net]} {
        incr broken
      }
      if {![dict exists $endpoints_of $net]} continue
      foreach endpoint [dict get $endpoints_of $net] {
        if {$endpoint in $targets} {
          set right $eco(value,$eco(endpoint,$endpoint))
          if {$net_value == $right} {
            incr fixed
          } elseif {$data(value,$net) == $right} {
            incr broken
          }
        } else {
          incr broken
        }
      }
    }
    if {$fixed && !$broken} {
      lappend accepted [list $old $new $inverted $fixed]
      foreach net [dict keys $changed] {
        dict set claimed $net 1
      }
    }
  }
  if {![llength $accepted]} break

  set moves [dict create]
  foreach choice $accepted {
    lassign $choice old new inverted fixed
    set net [build $new]
    if {$inverted} {
      set inverter eco_inverter_[llength $new_nets]
      lappend new_nets ${net}_inverted
      add_cell $inverter INVx1_ASAP7_75t_R [list A $net Y ${net}_inverted]
      set net ${net}_inverted
    }
    puts "Patch: $old takes $new[expr {$inverted ? " inverted" : ""}] as $net, $fixed endpoints right"
    dict set moves $old $net
    incr moves_made
  }
  update_netlist $moves
  array unset located
  array unset unmatched_cone
  foreach created $new_nets {
    new_value $created
  }
  dict for {old net} $moves {
    dict for {changed_net changed_value} [netlist::propagate data $net $data(value,$net)] {
      set data(value,$changed_net) $changed_value
      if {![dict exists $values $changed_value]} {
        dict set values $changed_value $changed_net
      }
    }
  }
}
puts "Patch: $moves_made nets rewired, [llength [wrong_targets]] changed endpoints left for cone copies"

# ----------------------------------------------------------------------------
# Cone copies
# ----------------------------------------------------------------------------

set wrong [wrong_targets]
foreach endpoint $targets {
  if {$endpoint ni $added && $endpoint ni $wrong} continue
  lappend pin_moves $endpoint [build $eco(endpoint,$endpoint)]
}
puts "Patch: [dict size $new_cells] gates copied, [llength $added_registers] registers added"

# ----------------------------------------------------------------------------
# Patch on the database
# ----------------------------------------------------------------------------

# New names take the database's escaped brackets, as the base names have
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set created [dict create]
proc database_net {name} {
  global block created
  if {[dict exists $created $name]} {
    return [dict get $created $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [database_name $name]]
    dict set created $name $net
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect [database_net $net]
}

# Nets that may lose their last reader, and every net whose pins change
set old_nets {}
set touched  [dict create]

# Copied gates
set new_instances {}
dict for {name cell} $new_cells {
  lassign $cell master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  lappend new_instances $inst
}

# Added registers, as scan flops of the same drive and flavour
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set new_flops {}
foreach name $added_registers {
  set master [lindex $eco(register,$name) 0]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "added register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [database_name $name]]
  connect $inst QN [build [lindex $eco(register,$name) 1]]
  [$inst findITerm SE] connect $scan_enable
  lappend new_instances $inst
  lappend new_flops $inst
}

# Moved readers and endpoints
foreach {endpoint net} $pin_moves {
  set pin  [file tail $endpoint]
  set name [file dirname $endpoint]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    lappend old_nets [$bterm getNet]
    dict set touched [[$bterm getNet] getName] 1
    $bterm connect [database_net $net]
    continue
  }
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name of the patch is missing from the database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    dict set touched [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  $iterm connect [database_net $net]
}

# Gates that drive nothing any more go, back through their cones
set removed {}
set stack [lsort -unique $old_nets]
while {[llength $stack]} {
  set net   [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {$readers || $driver eq "" || [[$driver getMaster] isBlock]
      || [netlist::is_sequential [[$driver getMaster] getName]]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      lappend stack $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "Patch: [llength $new_instances] cells added, [llength $removed] dead gates removed"
foreach name $removed {
  puts "Patch: removed $name"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

remove_fillers

# Each new cell starts at the centre of the placed cells it connects to.
# A few passes let cells that meet only new cells follow their neighbours.
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_instances {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_instances $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_instances {
  if {![dict exists $placed $inst]} {
    error "new cell [$inst getName] connects to no placed cell"
  }
}

# Every other cell is locked while the new ones are legalized
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [$inst getLocation]
  if {[lsearch -exact $new_instances $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {inst location} $before {
  if {[lsearch -exact $new_instances $inst] < 0 && [$inst getLocation] ne $location} {
    incr moved
  }
}
puts "Patch: [llength $new_instances] cells added, $moved base cells moved"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

proc distance {first second} {
  lassign [$first getLocation] x y
  lassign [$second getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# Each new flop joins the leaf of the nearest register on the same clock
# net of the patched netlist
set leaves [dict create]
foreach flop $new_flops {
  set clock [lindex $eco(register,[netlist::plain [$flop getName]]) 2]
  set best {}
  foreach key [array names eco register,*] {
    set name [string range $key 9 end]
    if {[lindex $eco($key) 2] ne $clock} continue
    set register [$block findInst [database_name $name]]
    if {$register eq "NULL" || [lsearch -exact $new_flops $register] >= 0} continue
    set gap [distance $flop $register]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $register]
    }
  }
  if {![llength $best]} {
    error "no register of the database is clocked by $clock like [$flop getName]"
  }
  set leaf [[[lindex $best 1] findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  dict set leaves $flop $leaf
  puts [format "Patch: %s joins clock leaf %s beside %s, %.1f um apart" [$flop getName] [$leaf getName] \
    [[lindex $best 1] getName] [ord::dbu_to_microns [lindex $best 0]]]
}

# A new flop must see its leaf's edge within the spread of the leaf's
# other sinks, at the slow corner with placement parasitics.
define_scene slow -liberty $slow_libs
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get [lindex [dict values $times] 0] slow] * 1e12}]
}

sta::find_timing
set outside 0
dict for {flop leaf} $leaves {
  set times {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $flop && [lsearch -exact $new_flops [$iterm getInst]] < 0} {
      lappend times [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  set time [arrival [get_pins [$flop getName]/CLK]]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "Patch: %s clocked at %.1f ps, leaf %s from %.1f to %.1f ps" [$flop getName] $time [$leaf getName] $low $high]
  if {$time < $low - 1.0 || $time > $high + 1.0} {
    incr outside
  }
}
if {$outside} {
  error "$outside new flops lie outside the arrival spread of their clock leaves"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains of the base, as the placement stage recorded them
set chains [dict create]
set file [open $::env(ECO_BASE_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line word index clock length
  dict set chains $index [list $clock [lrange $line 4 end]]
}
close $file

# Each new flop follows the nearest flop of a chain of its clock that
# shares its leaf, in a chain with room. Its SI takes the link that fed
# the next flop, which then shifts from the new flop's QN, so the chain's
# hold buffers stay where they were.
foreach flop $new_flops {
  set clocks [lmap clock [get_property [get_pins [$flop getName]/CLK] clocks] {get_property $clock full_name}]
  set best {}
  dict for {index chain} $chains {
    lassign $chain clock names
    if {$clock ne $clocks || [llength $names] >= $scan_chain_limit} continue
    set position 0
    foreach name $names {
      set member [$block findInst $name]
      if {$member ne "NULL" && [[$member findITerm CLK] getNet] eq [dict get $leaves $flop]} {
        set gap [distance $flop $member]
        if {![llength $best] || $gap < [lindex $best 0]} {
          set best [list $gap $index $position]
        }
      }
      incr position
    }
  }
  if {![llength $best]} {
    error "no chain of clock $clocks with room holds a flop on the leaf of [$flop getName]"
  }
  lassign $best gap index position
  lassign [dict get $chains $index] clock names

  set output [[$flop findITerm QN] getNet]
  if {$position == [llength $names] - 1} {
    set port [$block findBTerm "scan_out\[$index\]"]
    dict set touched [[$port getNet] getName] 1
    [$flop findITerm SI] connect [$port getNet]
    $port connect $output
  } else {
    set next [[$block findInst [lindex $names [expr {$position + 1}]]] findITerm SI]
    [$flop findITerm SI] connect [$next getNet]
    $next disconnect
    $next connect $output
  }
  dict set chains $index [list $clock [linsert $names [expr {$position + 1}] [$flop getName]]]
  puts [format "Patch: %s joins chain %d after %s, now %d flops" [$flop getName] $index \
    [lindex $names $position] [expr {[llength $names] + 1}]]
}

set file [open $report/scan_chains.txt w]
dict for {index chain} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $chain clock names
  puts $file "chain $index $clock [llength $names] $names"
}
close $file

# ----------------------------------------------------------------------------
# Database and lists
# ----------------------------------------------------------------------------

set file [open $report/cells.txt w]
foreach inst $new_instances {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $file "removed $name"
}
close $file

foreach inst $new_instances {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set file [open $report/nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file

write_db $report/patch.odb
