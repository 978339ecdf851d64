source flow/setup.tcl
read_db $::env(GR_DB)
read_timing_views {SS}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10
set clkpins [get_pins -hierarchical */CLK]
foreach src {placement global_routing} {
  if {$src eq "global_routing"} { global_route -congestion_iterations 100 }
  estimate_parasitics -$src
  set f [open $::env(OUT)/lat_$src.txt w]
  foreach p $clkpins {
    set a [get_property $p arrival_max_rise]
    if {$a eq ""} continue
    set inst [[sta::sta_to_db_pin $p] getInst]
    set loc [$inst getLocation]
    set net [get_nets -of_objects $p]
    set drv [get_pins -of_objects $net -filter "direction==output"]
    puts $f "[get_full_name $p] [lindex $loc 0] [lindex $loc 1] $a [get_full_name $net] [get_full_name $drv]"
  }
  close $f
}
