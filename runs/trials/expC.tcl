source runs/trials/pro.tcl
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {2000 400}
global_route -congestion_iterations 100
write_db $::env(OUT)/gr.odb
write_guides $::env(OUT)/gr.guide
estimate_parasitics -global_routing
stamp "GR done"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 1 > $::env(OUT)/setup_paths.rpt
report_wns; report_tns
