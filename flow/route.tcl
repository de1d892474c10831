# ----------------------------------------------------------------------------
# route.tcl    Detailed routing on the global routes
# ----------------------------------------------------------------------------

source flow/session.tcl

open_stage grt

set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $build/route
file mkdir $report

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Detailed routing takes most of the flow's time, so it runs on 12 threads.
# Its peak memory was 36 GB on 8 threads (run r06).
set_thread_count 12

# The guides of the global routes are kept in the database
detailed_route -output_drc $report/drc.rpt -output_maze $report/maze.log -verbose 1

set antennas [check_antennas -report_file $report/antenna.rpt]
if {$antennas} {
  error "$antennas nets break antenna rules after detailed routing"
}
if {![design_is_routed -verbose]} {
  error "design has unrouted nets"
}

save_stage route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "Route: [drt::detailed_route_num_drvs] DRC markers, listed in $report/drc.rpt"
report_wire_length -summary -detailed_route
report_design_area
