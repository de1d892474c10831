# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins and M7 bands of EMMETT-DIR
# ----------------------------------------------------------------------------

source flow/session.tcl
source flow/scan.tcl

read_kit
read_verilog $netlist
link_design $design
read_constraints $func_sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Area of the synthesized cells and of the macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed, so the starting utilization follows the netlist
set core_area [expr {$core_width * $core_height}]
set start     [expr {($cell_area + $macro_area) / $core_area}]
set shape     [expr {$core_width / $core_height}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $shape [expr {100 * $start}]]
if {$shape < [lindex $aspect_range 0] || $shape > [lindex $aspect_range 1]} {
  error "core aspect $shape lies outside $aspect_range"
}

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set die_right   [expr {$core_right + $core_margin}]
set die_top     [expr {$core_top + $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# The synthesized area is kept with the database, so that the floorplan
# check can restate the starting utilization after placement.
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro's index is the one number in its instance name: the bank, or
# the socket port of a queue.
proc macro_index {inst} {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {[llength $numbers] != 1} {
    error "cannot tell the index of macro [$inst getName]"
  }
  return [lindex $numbers 0]
}

set banks   [dict create]
set queues  [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    dict set banks [macro_index $inst] $inst
  } elseif {$master eq $queue_master} {
    if {[string match *ingress* [$inst getName]]} {
      dict set queues ingress,[macro_index $inst] $inst
    } elseif {[string match *egress* [$inst getName]]} {
      dict set queues egress,[macro_index $inst] $inst
    } else {
      error "queue macro [$inst getName] is neither ingress nor egress"
    }
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [dict size $queues] != 16} {
  error "expected banks 0 to 7 and 16 queues, found banks [dict keys $banks] and queues [dict keys $queues]"
}

set bank_width      [microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height     [microns [[[dict get $banks 0] getMaster] getHeight]]
set queue_width     [microns [[[dict get $queues ingress,0] getMaster] getWidth]]
set queue_height    [microns [[[dict get $queues ingress,0] getMaster] getHeight]]

# Bank columns between the two side strips, each bank at the east end of
# its slot so that its pin channel on the west face takes the spare width
set side_width   [expr {$port_strip + $queue_width + $window_strip}]
set banks_left   [expr {$core_left + $side_width}]
set banks_right  [expr {$core_right - $side_width}]
set slot_width   [expr {($banks_right - $banks_left) / 4.0}]
set channel      [expr {$slot_width - $bank_width}]
set band_bottom  [expr {$core_bottom + $control_strip + $bank_height}]
set band_top     [expr {$core_top - $bank_height}]
puts [format "Floorplan: bank channel %.2f um, central band %.2f um" $channel [expr {$band_top - $band_bottom}]]
if {$channel < $bank_channel} {
  error "bank channel of $channel um is under $bank_channel um"
}
if {$band_top - $band_bottom < $central_band} {
  error "central band under $central_band um between the bank rows"
}

# place_macro moves a macro up onto the M4 track pitch so that its pins
# stand on tracks. Locations already on that pitch stay where they are.
set pin_tracks [[$block findTrackGrid [$tech findLayer $pin_layer_horizontal]] getGridY]
set pin_pitch  [ord::dbu_to_microns [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]]

# North row B4 to B7 upright, south row B0 to B3 mirrored, so that the read
# data pins at the foot of each pin face point at the central band
set north_row [expr {floor($band_top / $pin_pitch) * $pin_pitch}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$banks_left + ($column + 1) * $slot_width - $bank_width}]
  place_macro -macro_name [[dict get $banks [expr {$column + 4}]] getName] \
    -location [list $x $north_row] -orientation R0
  place_macro -macro_name [[dict get $banks $column] getName] \
    -location [list $x [expr {$core_bottom + $control_strip}]] -orientation MX
}

# Queue columns, ports 0 to 3 west and 4 to 7 east from north to south,
# pins facing the core. Each port's ingress queue sits above its egress
# queue, level with the port's pins.
set port_band  [expr {$core_height / 4.0}]
set queue_step [expr {ceil($queue_height / $pin_pitch) * $pin_pitch}]
if {2 * $queue_step > $port_band} {
  error "two queues of $queue_height um do not fit a port band of $port_band um"
}
for {set port 0} {$port < 8} {incr port} {
  set middle [expr {$core_top - ($port % 4 + 0.5) * $port_band}]
  set middle [expr {round($middle / $pin_pitch) * $pin_pitch}]
  if {$port < 4} {
    set x      [expr {$core_left + $port_strip}]
    set orient MY
  } else {
    set x      [expr {$core_right - $port_strip - $queue_width}]
    set orient R0
  }
  place_macro -macro_name [[dict get $queues ingress,$port] getName] \
    -location [list $x $middle] -orientation $orient
  place_macro -macro_name [[dict get $queues egress,$port] getName] \
    -location [list $x [expr {$middle - $queue_step}]] -orientation $orient
}

foreach inst [concat [dict values $banks] [dict values $queues]] {
  $inst setPlacementStatus FIRM
}

# Legal macros: inside the core, on the grid, apart from one another
set grid   [$tech getManufacturingGrid]
set macros [concat [dict values $banks] [dict values $queues]]
set core   [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# M7 bands
# ----------------------------------------------------------------------------

# Each band covers its 32 track centres with the width of a minimum wire
# on either side, so that the next track stays usable.
set reserved  [$tech findLayer $reserved_layer]
set tracks    [$block findTrackGrid $reserved]
set positions [$tracks getGridX]
set half_wire [expr {[$reserved getWidth] / 2}]
set die       [$block getDieArea]
for {set first 0} {$first < [llength $positions]} {incr first $reserved_period} {
  set last [expr {min($first + $reserved_tracks, [llength $positions]) - 1}]
  odb::dbObstruction_create $block $reserved \
    [expr {[lindex $positions $first] - $half_wire}] [$die yMin] \
    [expr {[lindex $positions $last] + $half_wire}] [$die yMax]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Socket ports on the side edges in port order from north to south, each
# port's ingress pins above its egress pins
for {set port 0} {$port < 8} {incr port} {
  set edge   [expr {$port < 4 ? "left" : "right"}]
  set top    [expr {$core_top - ($port % 4) * $port_band}]
  set middle [expr {$top - $port_band / 2.0}]
  set bottom [expr {$top - $port_band}]
  set_io_pin_constraint -region $edge:$middle-$top \
    -pin_names [get_ports [list sock${port}_rx_valid sock${port}_rx_data* sock${port}_rx_credit]]
  set_io_pin_constraint -region $edge:$bottom-$middle \
    -pin_names [get_ports [list sock${port}_tx_valid sock${port}_tx_data* sock${port}_tx_credit]]
}

# South edge: clocks and resets at the centre, the AXI port west of them,
# and one pair of scan pins at the foot of each chain's stripe
set centre [expr {($core_left + $core_right) / 2.0}]
set_io_pin_constraint -region bottom:[expr {$centre - 6}]-[expr {$centre + 6}] \
  -pin_names [get_ports {clk clk_ctl rst_n ctl_rst_n scan_en}]
set_io_pin_constraint -region bottom:$banks_left-[expr {$centre - 8}] \
  -pin_names [get_ports axi_*]

set clk_chains [expr {$scan_chains - $scan_ctl_chains}]
set pitch      [expr {($core_right - $core_left) / $clk_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain < $clk_chains} {
    set x [expr {$core_left + ($chain + 0.5) * $pitch}]
  } else {
    set x [expr {$banks_left + ($chain - $clk_chains + 0.5) * $pitch}]
  }
  set_io_pin_constraint -region bottom:[expr {$x - 1.5}]-[expr {$x + 1.5}] \
    -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

replace_scan_flops

save_stage floorplan
