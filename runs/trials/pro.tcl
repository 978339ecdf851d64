source flow/setup.tcl
source flow/regions.tcl
proc stamp {msg} { puts "=== [clock format [clock seconds] -format %H:%M:%S] $msg" }
read_db $::env(CTS_IN)
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_dont_use $dont_use_cells
set_thread_count $threads
source flow/timing_summary.tcl
release_fences [ord::get_db_block] pass_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10
