name,figure,value
emmett_dir,bench_ordered_per_cycle,1
emmett_dir,bench_uncontended_latency_cycles,10
emmett_dir,cell_area_um2,10706.9
emmett_dir,core_area_um2,67919.3
emmett_dir,die_area_um2,69056.3
emmett_dir,excepted_endpoints,16
emmett_dir,exceptions,10
emmett_dir,hold_slack_ns,0.003648
emmett_dir,max_delays_ns,3
emmett_dir,period_ns,1
emmett_dir,power_mw,198.065
emmett_dir,setup_slack_ns,0.000229
emmett_dir,synth_cells,49381
emmett_dir,timed_endpoints,65910
emmett_dir,wire_length_um,1.10439e+06
emmett_dir_eco,bench_ordered_per_cycle,1
emmett_dir_eco,bench_uncontended_latency_cycles,10
emmett_dir_eco,cell_area_um2,10717.2
emmett_dir_eco,core_area_um2,67919.3
emmett_dir_eco,die_area_um2,69056.3
emmett_dir_eco,eco_cells_added_or_moved,79
emmett_dir_eco,excepted_endpoints,16
emmett_dir_eco,exceptions,10
emmett_dir_eco,hold_slack_ns,0.003813
emmett_dir_eco,max_delays_ns,3
emmett_dir_eco,period_ns,1
emmett_dir_eco,power_mw,198.08
emmett_dir_eco,setup_slack_ns,0.000229
emmett_dir_eco,synth_cells,49437
emmett_dir_eco,timed_endpoints,65942
emmett_dir_eco,wire_length_um,1.10522e+06
