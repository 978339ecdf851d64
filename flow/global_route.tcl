source flow/setup.tcl

set out $flow_dir/groute
set reports $out/reports
file mkdir $reports
read_db $flow_dir/cts/$design.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_dont_use $dont_use_cells
set_thread_count $threads

# GLOBAL ROUTE
# The same 0.25 adjustment as global placement, so the router sees the
# capacity that the placer planned for.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/congestion.rpt
write_db $out/$design.odb
write_guides $out/$design.guide

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
set report [open $reports/timing.groute.rpt w]
foreach corner {SS FF} {
  foreach side {max min} {
    set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    puts $report [format "%-3s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $worst 0] slack] $tns [llength $paths]]
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.groute.rpt
