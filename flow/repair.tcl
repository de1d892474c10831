# ----------------------------------------------------------------------------
# repair.tcl    Timing repair on the routed database
# ----------------------------------------------------------------------------

source flow/session.tcl

open_stage route

# Fast corner beside the slow one. The macros have one view.
set fast_libs [string map {_SS_ _FF_} $slow_libs]
foreach lib $fast_libs {
  if {$lib ni $slow_libs} {
    read_liberty $lib
  }
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set report $build/repair
file mkdir $report

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. The platform's
# estimates (setRC.tcl) do, in ohms a cut.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [$tech findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# The resizer estimates the nets that it changes from placement, since the
# global routes kept in the routed database do not reach every pin of some
# nets (RSZ-0074). Every other net keeps the parasitics extracted from its
# routed wires, which the SPEF read over the estimates gives it.
proc extract_routes {} {
  global platform report block

  estimate_parasitics -placement
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report/repair.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $report/repair.spef
  }

  # A net whose name is also an instance's is written to the SPEF but not
  # found again when it is read, and then times with no wire at all. Only
  # drivers without loads, and so without wires, may stay unannotated.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set lost {}
  foreach line [split $annotation "\n"] {
    if {[regexp {Found (\d+) partially} $line -> partial] && $partial > 0} {
      error "$partial drivers are only partly annotated from the extracted SPEF"
    }
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} continue
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend lost [$net getName]
    }
  }
  if {[llength $lost]} {
    error "[llength $lost] routed nets have no extracted parasitics, for example [lrange $lost 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Endpoints below zero slack in one scene
proc failing_endpoints {scene delay} {
  return [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
}

proc figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
    setup_wns      [expr {min(0.0, [sta::worst_slack_scene $slow max] * 1e12)}] \
    setup_tns      [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    setup_ends     [failing_endpoints slow max] \
    hold_wns       [expr {min(0.0, [sta::worst_slack_scene $fast min] * 1e12)}] \
    hold_tns       [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}] \
    hold_ends      [failing_endpoints fast min] \
    hold_slow_wns  [expr {min(0.0, [sta::worst_slack_scene $slow min] * 1e12)}] \
    slew           [sta::max_slew_violation_count] \
    capacitance    [sta::max_capacitance_violation_count]]
}

set columns {setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends hold_slow_wns slew capacitance}
set heading [format "%-18s %9s %10s %6s %8s %8s %6s %9s %6s %6s %6s %8s" \
  Step "Setup ps" "TNS ps" Ends "Hold ps" "TNS ps" Ends "SS hold" Slew Cap Added Resized]

proc record {step values {added ""} {resized ""}} {
  global report
  set line [format "%-18s %9.1f %10.1f %6d %8.1f %8.1f %6d %9.1f %6d %6d %6s %8s" $step \
    [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values setup_ends] \
    [dict get $values hold_wns] [dict get $values hold_tns] [dict get $values hold_ends] \
    [dict get $values hold_slow_wns] [dict get $values slew] [dict get $values capacitance] \
    $added $resized]
  puts "Repair: $line"
  set file [open $report/repair.rpt a]
  puts $file $line
  close $file
}

proc clean {values} {
  foreach key {setup_wns hold_wns hold_slow_wns slew capacitance} {
    if {[dict get $values $key] != 0} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Master, location and orientation of every cell, and the pins of every
# net, to find what a round changed
proc snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Nets whose pins changed, or whose cells were added, resized or moved
proc changed_nets {before} {
  global block
  lassign $before cells nets
  lassign [snapshot] cells_now nets_now
  set moved [dict create]
  dict for {name cell} $cells_now {
    if {![dict exists $cells $name] || [dict get $cells $name] ne $cell} {
      dict set moved $name 1
    }
  }
  set changed {}
  dict for {name pins} $nets_now {
    set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
    foreach pin $pins {
      if {$touched} break
      set touched [dict exists $moved [lindex [split $pin /] 0]]
    }
    if {$touched} {
      lappend changed [$block findNet $name]
    }
  }
  return $changed
}

# Cells added, resized and removed since a snapshot
proc cell_changes {before} {
  global block
  set cells [lindex $before 0]
  set added   0
  set resized 0
  set kept    0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
      continue
    }
    incr kept
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  return [list $added $resized [expr {[dict size $cells] - $kept}]]
}

# ----------------------------------------------------------------------------
# Routing of the changes
# ----------------------------------------------------------------------------

# The router can stop on a pin of a net that the round did not touch, when
# a new or moved neighbour leaves the net's old wire without an access
# point (DRT-1231). That net's wires are destroyed and the route is run
# again, a few times at most.
proc route_changes {round} {
  global report block
  set attempts 4
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $report/drc.rpt -verbose 1
    } reason]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "detailed routing of round $round failed: $reason"
    }
    foreach {match pin} $pins {
      set term [$block findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "detailed routing of round $round stopped on $pin, which has no net to reroute"
      }
      set net [$term getNet]
      puts "Repair: $pin has no access point, wires of [$net getName] destroyed"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed routing of round $round still finds pins without access after $attempts attempts"
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set file [open $report/repair.rpt w]
puts $file $heading
close $file

# The final stage counts the markers of the last detailed route
file copy -force $build/route/drc.rpt $report/drc.rpt

extract_routes
set input [figures]
record input $input
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report/setup_input.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report/hold_input.rpt

# The new nets are estimated from placement, so their margins cover the
# step to their extracted wires. Hold takes 8 ps because paths from the
# ports read 4 ps (FF) to 7 ps (SS) better here than at sign-off, which
# times each corner in a session of its own.
set rounds       3
set slew_margin  10
set cap_margin   10
set setup_margin 10
set hold_margin  8

set result $input
for {set round 1} {$round <= $rounds && ![clean $result]} {incr round} {
  set before [snapshot]
  global_route -start_incremental

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  lassign [cell_changes $before] added resized removed
  puts "Repair: round $round added $added cells, resized $resized and removed $removed"

  # Cells that the round left alone are locked, so that legalization moves
  # only the new and resized ones
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists [lindex $before 0] $name]} continue
    if {[lindex [dict get [lindex $before 0] $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed [changed_nets $before]
  set destroyed 0
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Repair: round $round changed [llength $changed] nets, wires of $destroyed destroyed"

  # The global router also takes up nets that cross its congested cells,
  # and their wires go too
  global_route -end_incremental -resistance_aware
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  puts "Repair: round $round leaves $unrouted nets to the detailed router"

  route_changes $round

  extract_routes
  set result [figures]
  record "round $round" $result $added $resized
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The technology LEF holds no antenna rules and the kit no diode, so the
# checker must find nothing and nothing could be repaired.
set antennas [check_antennas -report_file $report/antenna.rpt]
if {$antennas} {
  error "$antennas nets break antenna rules after the repair"
}
if {![design_is_routed -verbose]} {
  error "design has unrouted nets after the repair"
}
if {$round > 1} {
  set markers [drt::detailed_route_num_drvs]
  if {$markers} {
    error "$markers DRC markers are left after the repair"
  }
}

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt

# A figure worse than the routed database's stops the stage
set worse {}
foreach key {setup_wns setup_tns hold_wns hold_tns hold_slow_wns} {
  if {[dict get $result $key] < [dict get $input $key] - 0.05} {
    lappend worse $key
  }
}
foreach key {setup_ends hold_ends slew capacitance} {
  if {[dict get $result $key] > [dict get $input $key]} {
    lappend worse $key
  }
}
if {[llength $worse]} {
  error "the repair left [join $worse {, }] worse than the routed database"
}
if {![clean $result]} {
  puts "Repair: timing or slew still misses after [expr {$round - 1}] rounds, see $report/repair.rpt"
}

save_stage repair
report_design_area
