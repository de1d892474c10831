# ----------------------------------------------------------------------------
# probe_eco_routes.tcl    The router's checker around an ECO stage's routed nets
# ----------------------------------------------------------------------------

# A probe, run by hand and not by make, that reads the routed database of
# an ECO routing stage and runs the detailed router's checker on a box
# around each net that the stage routed: the net's pin box, 3 um larger on
# each side. The checker works in fixed tiles of 7 by 7 GCells, so each
# box only selects the tiles that it meets, and markers at the tiles'
# edges that are not in the routes come with the others. The net lists
# are the stage's own (patch/nets.txt and route/released.txt).
#
#   PROBE_STAGE=build/emmett_dir/timing_eco openroad -no_init -exit -threads 4 flow/probe_eco_routes.tcl
#
# It writes PROBE_STAGE/probe/box_N.rpt for each box and
# PROBE_STAGE/probe/routed.rpt with the markers whose sources name a
# routed net.

source flow/session.tcl

if {![info exists ::env(PROBE_STAGE)]} {
  error "PROBE_STAGE is not set"
}
set stage $::env(PROBE_STAGE)
set out   $stage/probe
file mkdir $out

read_kit
read_db $stage/route/route.odb
set block [ord::get_db_block]

# Fill takes most of the memory and has no wire
remove_fillers

set names {}
foreach list [list $stage/patch/nets.txt $stage/route/released.txt] {
  if {![file exists $list]} continue
  set file [open $list]
  lappend names {*}[split [string trim [read $file]] \n]
  close $file
}
set names [lsort -unique [lmap name $names {expr {$name eq "" ? [continue] : $name}}]]
if {![llength $names]} {
  error "no routed nets are listed under $stage"
}

set margin [ord::microns_to_dbu 3.0]
set index  0
set found  {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "routed net $name has no wire in the database"
  }
  set box [$net getTermBBox]
  set report $out/box_$index.rpt
  drt::check_drc -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] -output_file $report
  if {![file exists $report]} {
    error "the checker wrote no report for net $name"
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {-> type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    set marker [list $type $sources $box]
    foreach source $sources {
      if {[regsub {^net:} [string map {\\ {}} $source] {} net_name] && $net_name in $names} {
        dict set found $marker 1
        break
      }
    }
  }
  incr index
}

set file [open $out/routed.rpt w]
foreach marker [dict keys $found] {
  puts $file [join $marker " | "]
}
close $file
puts "Probe: [llength $names] routed nets, [dict size $found] markers name a routed net, listed in $out/routed.rpt"
