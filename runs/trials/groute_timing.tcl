# Timing of a globally routed database (DB) on global-route parasitics, in
# a fresh session, so that the global router reads every net's guides from
# the database; writes the summary to OUT and the five worst setup and hold
# paths to OUT.setup and OUT.hold.
source flow/setup.tcl
read_db $::env(DB)
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_thread_count $threads
source flow/timing_summary.tcl
global_route_layers
estimate_parasitics -global_routing
timing_summary $::env(OUT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT).setup
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT).hold
