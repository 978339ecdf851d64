# Worst SS setup slack on global-route estimates of the paths that start at
# the registers whose names match each glob in FROM (a Tcl list), read as
# the global-route stage's timing step reads them, for a globally routed
# database DB. Prints one line per glob: the glob, the number of start
# registers, the worst slack in ps and its endpoint. Run from the project's
# root with the flow's environment (PLATFORM_DIR, FLOW_DIR, NUM_CORES).
source flow/setup.tcl
read_db $::env(DB)
read_timing_views {SS}
set ::clock_tree_built 1
global_route_layers
read_parasitic_estimates
read_sdc_on_parasitics constraints/depth_convert_func.sdc {estimate_parasitics -global_routing}
foreach pattern $::env(FROM) {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    puts "FROM $pattern: no register of that name in this netlist"
    continue
  }
  set clock_pins [get_pins -quiet -of_objects $cells -filter "name == CLK"]
  if {![llength $clock_pins]} {
    error "no clock pin on the cells of $pattern"
  }
  set paths [find_timing_paths -path_delay max -from $clock_pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no path from $pattern"
  }
  set path [lindex $paths 0]
  puts [format "FROM %s: %d registers, worst %.1f ps to %s" $pattern [llength $cells] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
