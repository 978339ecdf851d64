source runs/trials/pro.tcl
stamp "GR start"
global_route -congestion_iterations 100
estimate_parasitics -global_routing
stamp "GR done"
report_wns; report_tns
report_check_types -max_slew -max_capacitance -violators -format end > $::env(OUT)/drv_before.rpt
stamp "repair_design start (not incremental)"
repair_design -verbose
stamp "repair_design done"
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental
stamp "incremental legalize+reroute done"
estimate_parasitics -global_routing
report_wns; report_tns
stamp "repair_timing setup start"
repair_timing -setup -repair_tns 100 -max_passes 5 -verbose
stamp "repair_timing setup done"
report_wns; report_tns
write_db $::env(OUT)/a.odb
