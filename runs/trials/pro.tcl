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
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[$region getName] eq "pass_stage"} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10
