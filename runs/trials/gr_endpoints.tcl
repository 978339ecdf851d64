# Failing SS setup endpoints and slew and capacitance misses of a
# globally routed database (DB) on global-route estimates, as the
# global-route stage's timing step reads them. Writes one line per failing
# endpoint (slack in ps, startpoint, endpoint) into OUT, the misses into
# OUT.electrical, and prints the counts. Run from the project's root with
# the flow's environment (PLATFORM_DIR, FLOW_DIR, NUM_CORES).
source flow/setup.tcl
source runs/trials/endpoint_lines.tcl
read_db $::env(DB)
read_timing_views {SS}
set ::clock_tree_built 1
global_route_layers
read_parasitic_estimates
read_sdc_on_parasitics constraints/depth_convert_func.sdc {estimate_parasitics -global_routing}
report_wns
report_tns
write_failing_endpoints $::env(OUT)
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
