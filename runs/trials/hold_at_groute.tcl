# Repairs hold on the global-route estimate of a database (DB) with the
# enable of scan freed, and times it before and after (OUT: report prefix).
# Trial M of the record Estimates fitted to the extraction.
source flow/setup.tcl
source flow/timing_summary.tcl
source flow/regions.tcl
read_db $::env(DB)
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_dont_use $dont_use_cells
set_thread_count $::env(NUM_CORES)
global_route_layers
estimate_parasitics -global_routing
timing_summary $::env(OUT).before.rpt
grt::set_congestion_iterations 0
grt::set_allow_congestion 1
puts "hold start [clock format [clock seconds]]"
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
puts "hold end [clock format [clock seconds]]"
timing_summary $::env(OUT).after.rpt
