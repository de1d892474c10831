# ----------------------------------------------------------------------------
# check_routes.tcl    The router's checker around the nets an attempt routed
# ----------------------------------------------------------------------------

# The detailed router keeps no corner spacing or end-of-line rule to the
# special wires of held nets, and in run r20 it left 10 corner spacing
# pairs and an M6 short beside them with 0 markers of its own. This
# session reads an attempt's result, in which every net has its own wires
# again, and runs the router's checker on boxes round the routed nets and
# the regular nets whose wires the router changed. A held net that a
# marker names with one of those keeps its wire as a fixed wire in the next
# attempt, and the box of each such marker between two nets is kept out of
# the next attempt's routes (eco/route_nets.tcl). The result becomes the
# stage's when no held net is named and no marker lies between two nets,
# or after the last attempt.
#
# The checker works in fixed tiles of 7 by 7 GCells, so a box selects the
# tiles that it meets, and markers of the base routes in those tiles come
# with the others. Only markers that name a routed net count here.

source flow/session.tcl
source eco/extent.tcl

foreach name {ECO_BUILD ECO_THREADS ECO_ROUTE_ATTEMPT ECO_ROUTE_LAST} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set eco_build $::env(ECO_BUILD)
set report    $eco_build/route
set attempt   $::env(ECO_ROUTE_ATTEMPT)
set last      $::env(ECO_ROUTE_LAST)
set_thread_count $::env(ECO_THREADS)

read_kit
read_db $report/routed_$attempt.odb
set block [ord::get_db_block]

# Fill has no wire and takes most of the memory, and the checker reads
# every net's guides again at each box. This session writes no database,
# so both are taken out for good.
remove_fillers
foreach net [$block getNets] {
  $net clearGuides
}

# ----------------------------------------------------------------------------
# Boxes round the routed nets
# ----------------------------------------------------------------------------

set lists [list $eco_build/patch/nets.txt $report/rerouted_$attempt.txt]
if {[file exists $report/released.txt]} {
  lappend lists $report/released.txt
}
set routed [dict create]
foreach list $lists {
  set file [open $list]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set routed $name 1
    }
  }
  close $file
}
if {![dict size $routed]} {
  error "no routed nets are listed in $lists"
}

# Each routed net's extent, 3 um larger on each side; boxes that meet are
# merged, so that no tile is checked twice
set margin [ord::microns_to_dbu 3.0]
set boxes {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "routed net $name has no wire in routed_$attempt.odb"
  }
  lassign [net_extent $net] x0 y0 x1 y1
  lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set index 0
    foreach other $result {
      lassign $other u0 v0 u1 v1
      if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
        lset result $index [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] \
                                 [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
        set merged 1
        break
      }
      incr index
    }
    if {$index == [llength $result]} {
      lappend result $box
    }
  }
  set boxes $result
}

# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

set found [dict create]
set named [dict create]
set keepouts [dict create]
set index   0
foreach box $boxes {
  set output $report/check_${attempt}_$index.rpt
  file delete $output
  drt::check_drc -box $box -output_file $output
  if {![file exists $output]} {
    error "the checker wrote no report for box $box"
  }
  set file [open $output]
  set text [read $file]
  close $file

  # Every marker must be read, or the check fails
  set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text]
  set count   [regexp -all {violation type:} $text]
  if {[llength $markers] != 4 * $count} {
    error "$output: [expr {[llength $markers] / 4}] of $count markers read"
  }
  foreach {-> type sources where} $markers {
    # Split by hand: as a Tcl list, the sources would lose the
    # backslashes of escaped bus names, which findNet needs
    set names [lmap source [split [string trim $sources]] {
      expr {[regsub {^net:} $source {} name] ? $name : [continue]}
    }]
    if {![llength [lmap name $names {expr {[dict exists $routed $name] ? $name : [continue]}}]]} {
      continue
    }
    dict set found [list $type $sources $where] 1
    # A marker between two nets gives a keep-out for the next attempt
    # (eco/route_nets.tcl)
    if {[llength [lsort -unique $names]] > 1} {
      if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} [string trim $where] \
            -> x0 y0 x1 y1 layer]} {
        error "$output: marker box '$where' not read"
      }
      dict set keepouts [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]] 1
    }
    # Power and ground nets are never named on
    foreach name $names {
      set net [$block findNet $name]
      if {![dict exists $routed $name] && $net ne "NULL" && ![$net isSpecial] &&
          [$net getSigType] ni {POWER GROUND}} {
        dict set named $name 1
      }
    }
  }
  incr index
}

set file [open $report/check_$attempt.rpt w]
puts $file "# Markers of the router's checker that name a net routed in attempt $attempt,\
  in [llength $boxes] boxes: type | sources | box"
foreach marker [dict keys $found] {
  puts $file [join $marker " | "]
}
close $file

# A named held net keeps its wire as a fixed wire in the next attempt, and one
# that already was loses its wire and is routed with the patched nets
set regular {}
if {[file exists $report/regular.txt]} {
  set file [open $report/regular.txt]
  set regular [split [string trim [read $file]] \n]
  close $file
}
set to_regular  [lmap name [dict keys $named] {expr {$name ni $regular ? $name : [continue]}}]
set to_released [lmap name [dict keys $named] {expr {$name in $regular ? $name : [continue]}}]
puts "Route check: attempt $attempt, [dict size $routed] routed nets in [llength $boxes] boxes,\
  [dict size $found] markers name a routed net, [dict size $named] held nets named with one,\
  [dict size $keepouts] markers between two nets"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {([dict size $named] || [dict size $keepouts]) && $attempt < $last} {
  foreach {list names} [list regular.txt $to_regular released.txt $to_released keepout.txt [dict keys $keepouts]] {
    if {[llength $names]} {
      set file [open $report/$list a]
      puts $file [join $names \n]
      close $file
    }
  }
  file copy -force $report/routed_$attempt.odb $report/attempt_$attempt.odb
  puts "Route check: attempt $attempt makes [llength $to_regular] held nets fixed wires, releases\
    [llength $to_released] and keeps [dict size $keepouts] marker boxes out in attempt [expr {$attempt + 1}]"
  exit
}

# The markers left are listed in check_N.rpt and in the log; sign-off's
# routing and DRC checks judge the result
if {[dict size $found]} {
  puts "Route check: WARNING [dict size $found] markers that name a routed net are left, listed in\
    $report/check_$attempt.rpt"
}
file copy -force $report/routed_$attempt.odb $report/route.odb
