name,figure,value
depth_convert,bench_expand_cycles_per_tile,8
depth_convert,bench_refit_iteration_cycles,13
depth_convert,bench_texture_cycles_per_tile,10
depth_convert,bench_workload_end_ns,2657.5
depth_convert,bench_workload_start_ns,183.5
depth_convert,cell_area_um2,15073.2
depth_convert,core_area_um2,42701.2
depth_convert,die_area_um2,44542
depth_convert,excepted_endpoints,0
depth_convert,exceptions,1
depth_convert,hold_slack_ns,0.003095
depth_convert,period_ns,1
depth_convert,power_mw,63.7484
depth_convert,setup_slack_ns,-0.014619
depth_convert,synth_cells,87592
depth_convert,timed_endpoints,98772
depth_convert,wire_length_um,1.34733e+06
