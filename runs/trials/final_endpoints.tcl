# Failing SS setup endpoints of a routed database (DB) on its SS
# extraction (SPEF), one line per endpoint (slack in ps, startpoint,
# endpoint) into OUT. Run from the project's root with the flow's
# environment.
source flow/setup.tcl
read_db $::env(DB)
read_timing_views {SS}
set ::clock_tree_built 1
read_sdc_on_parasitics constraints/depth_convert_func.sdc {
  read_spef -corner SS $::env(SPEF)
}
report_wns
report_tns
set f [open $::env(OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set sp [get_full_name [get_property $path startpoint]]
  set ep [get_full_name [get_property $path endpoint]]
  puts $f "[format %.1f [expr {[get_property $path slack]}]] $sp $ep"
}
close $f
