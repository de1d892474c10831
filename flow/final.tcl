# ----------------------------------------------------------------------------
# final.tcl    Fill, final views, GDS and sign-off reports
# ----------------------------------------------------------------------------

source flow/session.tcl

open_stage timing_eco

source flow/timing.tcl
define_corners

set ::clock_tree_built 1
read_constraints $func_sdc

set block  [ord::get_db_block]
set report $build/final
file mkdir $report

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------

# The timing ECO stage's SPEF when it routed, else the repair stage's,
# since a database that the timing ECO did not route is the repair
# stage's own (timing_eco.tcl). The make recipe of that stage removes its
# route folder before every run, so the folder tells which.
if {[file exists $build/timing_eco/route/route.odb]} {
  set routed_spef $build/timing_eco/timing_eco.spef
} else {
  set routed_spef $build/repair/repair.spef
}
read_routes $routed_spef

source flow/lead.tcl
set before [figures]
set swaps  [lead::trim]
set after  [figures]
set worse  [worse_figures $after $before]
if {[llength $worse]} {
  error "the macro clock lead trim left [join $worse {, }] worse"
}
set file [open $report/lead_swaps.txt w]
foreach swap $swaps {
  puts $file [join $swap " "]
}
close $file

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, of each threshold flavour, since a gap takes the
# implant of its neighbours. Decap cells carry M1 shapes of their own,
# which can break spacing to the wires that are already routed.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The views are written before extraction, which drops the router's patches
save_stage final
write_def $report/final.def

# The netlist leaves out fill and taps, which have no function
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $report/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

foreach name {PYTHON_EXE FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "$name is not set, so the GDS cannot be streamed"
  }
}

# KLayout reads the LEFs from the DEF's folder, so the technology file is
# made there. Streamed with other paths, the GDS would lose its vias.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $report/klayout.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $report

# The SRAMs have abstracts only, so their cells stay empty in the GDS
set cell_gds [glob $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
puts [exec klayout -zz -rd design_name=$design -rd in_def=$report/final.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= \
  -rd out_file=$report/final.gds -rd tech_file=$report/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]

# Layout picture, 800 pixels wide, with the routing layers M3 (green), M4
# (blue), M5 (red), M6 (orange) and M7 (purple). The SRAMs have no layout,
# so their outlines are drawn from the database, over the wires.
set die    [$block getDieArea]
set height [expr {round(800.0 * [$die dy] / [$die dx])}]
set boxes  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set picture {
import sys
import klayout.db as db
import klayout.lay as lay
gds, png, height, boxes = sys.argv[1:]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
for instance in list(top.each_inst()):
    if instance.cell.is_empty():
        instance.delete()
outline = layout.layer(999, 0)
for box in boxes.split(";"):
    x0, y0, x1, y1 = (float(value) for value in box.split())
    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
for key, value in [("cell-box-visible", "false"), ("text-visible", "false"),
                   ("grid-visible", "false"), ("background-color", "#ffffff")]:
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
colours = [(30, 0x2e8b57), (40, 0x1f5fbf), (50, 0xc03030), (60, 0xe08a00), (70, 0x7a3fb0)]
for number, colour in colours:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
macro = lay.LayerPropertiesNode()
macro.source = "999/0@1"
macro.frame_color = 0x000000
macro.fill_color = 0x909090
macro.dither_pattern = 0
macro.width = 2
view.insert_layer(view.end_layers(), macro)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, int(height))
}
exec $::env(PYTHON_EXE) -c $picture $report/final.gds $report/layout.png $height [join $boxes ";"]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_routes $report/final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns
report_tns -min
foreach scene {slow fast} {
  report_clock_skew -scenes $scene
}

# report_clock_skew counts the clock gates as sinks. The spread that
# matters is the one over the registers, clock gates and macros left out.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner {slow fast} {
  dict for {clock pins} $latencies {
    set times [lmap corners [dict values $pins] {expr {[dict get $corners $corner] * 1e12}}]
    puts [format "Final: %s %s, %d registers from %.1f to %.1f ps, %.1f ps on average" \
      $corner $clock [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

foreach scene {slow fast} {
  puts "Setup, $scene corner"
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1
  puts "Hold, $scene corner"
  report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
report_wire_length -summary -detailed_route
report_design_area
report_cell_usage

# DRC markers of the last detailed route, which the timing ECO stage keeps
set file    [open $build/timing_eco/drc.rpt]
set markers [llength [regexp -all -inline {violation type:} [read $file]]]
close $file
puts "Final: $markers DRC markers left by the detailed router"
