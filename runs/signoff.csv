name,figure,value
emmett_dir,bench_ordered_per_cycle,1
emmett_dir,bench_uncontended_latency_cycles,10
emmett_dir,cell_area_um2,10677.8
emmett_dir,core_area_um2,67919.3
emmett_dir,die_area_um2,69056.3
emmett_dir,excepted_endpoints,16
emmett_dir,exceptions,10
emmett_dir,hold_slack_ns,0.00107
emmett_dir,max_delays_ns,3
emmett_dir,period_ns,1
emmett_dir,power_mw,198.066
emmett_dir,setup_slack_ns,0.004466
emmett_dir,synth_cells,49381
emmett_dir,timed_endpoints,65910
emmett_dir,wire_length_um,1.10752e+06
