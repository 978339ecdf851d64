source runs/trials/pro.tcl
estimate_parasitics -placement
stamp "repair_design on placement start"
repair_design -verbose
stamp "repair_design on placement done"
detailed_placement -max_displacement {2000 400}
stamp "DPL done"
global_route -congestion_iterations 100
estimate_parasitics -global_routing
stamp "GR done"
report_wns; report_tns
report_check_types -max_slew -max_capacitance -violators -format end > $::env(OUT)/drv_gr.rpt
stamp "repair_timing setup start (not incremental)"
repair_timing -setup -repair_tns 100 -max_passes 5 -verbose
stamp "repair_timing setup done"
report_wns; report_tns
write_db $::env(OUT)/b.odb
