# Trial H (record Clock routed first): setup repair on global-route
# parasitics, in a session of its own, of the database that the signal step
# of runs/trials/clock_first.diff writes to groute/depth_convert.odb; the
# clock cells are locked around the legalization. Writes
# groute/depth_convert.repaired.odb and its reports into groute/reports2.
source flow/setup.tcl
source flow/regions.tcl
set out $flow_dir/groute
set reports $out/reports2
file mkdir $reports
read_db $out/$design.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_dont_use $dont_use_cells
set_thread_count $threads
source flow/timing_summary.tcl
global_route_layers
estimate_parasitics -global_routing
timing_summary $reports/timing.groute.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.before_repair.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.before_repair.rpt
grt::set_congestion_iterations 0
grt::set_allow_congestion 1
repair_timing -setup -repair_tns 100 -max_passes 5
proc lock_clock_cells {block} {
  set locked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  return $locked
}
puts "Joined [join_fences [ord::get_db_block]] repair cells to their fences"
global_route -start_incremental -congestion_iterations 30 -allow_congestion
set locked [lock_clock_cells [ord::get_db_block]]
detailed_placement -max_displacement {2000 400}
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion.repair.rpt
estimate_parasitics -global_routing
timing_summary $reports/timing.repair.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.groute.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.groute.rpt
write_db $out/$design.repaired.odb
