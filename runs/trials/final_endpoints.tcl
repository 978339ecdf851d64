# Failing SS setup endpoints of a routed database (DB) on its SS
# extraction (SPEF), one line per endpoint (slack in ps, startpoint,
# endpoint) into OUT. Run from the project's root with the flow's
# environment.
source flow/setup.tcl
source runs/trials/endpoint_lines.tcl
read_db $::env(DB)
read_timing_views {SS}
set ::clock_tree_built 1
read_sdc_on_parasitics constraints/depth_convert_func.sdc {
  read_spef -corner SS $::env(SPEF)
}
report_wns
report_tns
write_failing_endpoints $::env(OUT)
