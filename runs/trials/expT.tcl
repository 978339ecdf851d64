source flow/setup.tcl
source flow/timing_summary.tcl
proc stamp {msg} { puts "=== [clock format [clock seconds] -format %H:%M:%S] $msg" }
read_db $::env(GR_DB)
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_dont_use $dont_use_cells
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10
stamp "GR start"
global_route -congestion_iterations 100
estimate_parasitics -global_routing -spef_file $::env(OUT)/groute.spef
stamp "GR done"
timing_summary $::env(OUT)/t_gr.rpt
puts [exec cat $::env(OUT)/t_gr.rpt]
puts [glob $::env(OUT)/*.spef*]
estimate_parasitics -placement
foreach f [lsort [glob $::env(OUT)/groute*.spef]] { puts "spef $f" }
read_spef -corner SS $::env(OUT)/groute_SS.spef
read_spef -corner FF $::env(OUT)/groute_FF.spef
stamp "spef read"
timing_summary $::env(OUT)/t_spef.rpt
puts [exec cat $::env(OUT)/t_spef.rpt]
repair_timing -setup -repair_tns 100 -max_passes 5
stamp "setup done"
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -setup_margin 20 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
stamp "hold done"
timing_summary $::env(OUT)/t_repair.rpt
puts [exec cat $::env(OUT)/t_repair.rpt]
write_db $::env(OUT)/t.odb
