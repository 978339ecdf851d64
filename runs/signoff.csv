name,figure,value
depth_convert,bench_expand_cycles_per_tile,8
depth_convert,bench_refit_iteration_cycles,13
depth_convert,bench_texture_cycles_per_tile,10
depth_convert,bench_workload_end_ns,2656.5
depth_convert,bench_workload_start_ns,182.5
depth_convert,cell_area_um2,15026.6
depth_convert,core_area_um2,42701.2
depth_convert,die_area_um2,44542
depth_convert,excepted_endpoints,0
depth_convert,exceptions,1
depth_convert,hold_slack_ns,-0.021807
depth_convert,period_ns,1
depth_convert,power_mw,62.7602
depth_convert,setup_slack_ns,-0.23071
depth_convert,synth_cells,86819
depth_convert,timed_endpoints,97404
depth_convert,wire_length_um,1.36317e+06
