# Routes the signal nets of a clock-routed database (DB) globally and times
# them in the same session. OUT: report prefix.
source flow/setup.tcl
source flow/timing_summary.tcl
read_db $::env(DB)
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_thread_count $::env(NUM_CORES)
global_route_layers
global_route -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
timing_summary $::env(OUT).rpt
report_clock_latency -digits 1 > $::env(OUT).latency.rpt
