# ----------------------------------------------------------------------------
# views.tcl    Timing view of one corner and the block abstract
# ----------------------------------------------------------------------------

source flow/session.tcl

# One corner a session. With several corners loaded, the fast view would
# take the slow corner's clock-to-output and hide hold misses at the top.
if {![info exists ::env(VIEW_CORNER)]} {
  error "VIEW_CORNER is not set (slow, typical or fast)"
}
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [string map [list _SS_ $suffix] $slow_libs] {
  read_liberty $lib
}
read_db $build/final/final.odb

set report $build/views
file mkdir $report

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc, which
# a top level counts a second time. The view is therefore written from the
# functional constraints without their driving cells.
set file [open $func_sdc]
set text [read $file]
close $file
set lines [lmap line [split $text \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} continue
  set line
}]
set view_sdc $report/view_$corner.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_constraints $view_sdc
read_spef $build/final/final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $report/${design}_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $report/$design.lef
}
