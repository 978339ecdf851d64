# Routes a database's nets globally again from the start, with 30
# congestion iterations, writes it to OUT.odb and times it on its estimate.
# DB: database; OUT: prefix of the database and report. Layer values as in
# flow/setup.tcl, or the fitted ones with groute_repair_on_routes.diff applied.
source flow/setup.tcl
source flow/timing_summary.tcl
read_db $::env(DB)
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_thread_count 2
global_route_layers
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $::env(OUT).congestion.rpt
estimate_parasitics -global_routing
write_db $::env(OUT).odb
timing_summary $::env(OUT).rpt
set report [open $::env(OUT).rpt a]
puts $report [format "slew violators %d, capacitance violators %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
