# Failing SS setup endpoints and slew and capacitance misses of a
# globally routed database (DB) on global-route estimates, as the
# global-route stage's timing step reads them. Writes one line per failing
# endpoint (slack in ps, startpoint, endpoint) into OUT, the misses into
# OUT.electrical, and prints the counts. Run from the project's root with
# the flow's environment (PLATFORM_DIR, FLOW_DIR, NUM_CORES).
source flow/setup.tcl
read_db $::env(DB)
read_timing_views {SS}
set ::clock_tree_built 1
global_route_layers
read_parasitic_estimates
read_sdc_on_parasitics constraints/depth_convert_func.sdc {estimate_parasitics -global_routing}
report_wns
report_tns
set f [open $::env(OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set sp [get_full_name [get_property $path startpoint]]
  set ep [get_full_name [get_property $path endpoint]]
  puts $f "[format %.1f [get_property $path slack]] $sp $ep"
}
close $f
report_check_types -max_slew -max_capacitance -violators > $::env(OUT).electrical
set counts [dict create slew 0 capacitance 0]
set section ""
set f [open $::env(OUT).electrical]
while {[gets $f line] >= 0} {
  if {[string match "max slew*" $line]} { set section slew }
  if {[string match "max capacitance*" $line]} { set section capacitance }
  if {[string match "*VIOLATED*" $line]} {
    if {$section eq ""} { error "violation line outside a section: $line" }
    dict incr counts $section
  }
}
close $f
puts "slew violators [dict get $counts slew], capacitance violators [dict get $counts capacitance]"
