# Times a database on its global-route estimate and then on an extraction
# read onto the same netlist, each with its slew and capacitance misses.
# DB: database with guides; SPEF: extraction (optional); OUT: report prefix;
# LAYER_RC: optional Tcl file of layer values read after the platform's.
source flow/setup.tcl
source flow/timing_summary.tcl
read_db $::env(DB)
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
if {[info exists ::env(LAYER_RC)]} {
  source $::env(LAYER_RC)
}
set_thread_count 2

proc misses {file} {
  set report [open $file a]
  puts $report [format "slew violators %d, capacitance violators %d" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $report
}

global_route_layers
estimate_parasitics -global_routing
timing_summary $::env(OUT).estimate.rpt
misses $::env(OUT).estimate.rpt

if {[info exists ::env(SPEF)]} {
  read_spef -corner SS $::env(SPEF)
  read_spef -corner FF $::env(SPEF)
  timing_summary $::env(OUT).extraction.rpt
  misses $::env(OUT).extraction.rpt
}
