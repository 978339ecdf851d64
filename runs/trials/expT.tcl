# CTS_IN names the database that expC.tcl writes; its fences are already
# released, so pro.tcl only reads it and sets the session up.
source runs/trials/pro.tcl
stamp "GR start"
global_route -congestion_iterations 100
estimate_parasitics -global_routing -spef_file $::env(OUT)/groute.spef
stamp "GR done"
timing_summary $::env(OUT)/t_gr.rpt
puts [exec cat $::env(OUT)/t_gr.rpt]
puts [glob $::env(OUT)/*.spef*]
estimate_parasitics -placement
foreach f [lsort [glob $::env(OUT)/groute*.spef]] { puts "spef $f" }
read_spef -corner SS $::env(OUT)/groute_SS.spef
read_spef -corner FF $::env(OUT)/groute_FF.spef
stamp "spef read"
timing_summary $::env(OUT)/t_spef.rpt
puts [exec cat $::env(OUT)/t_spef.rpt]
repair_timing -setup -repair_tns 100 -max_passes 5
stamp "setup done"
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -setup_margin 20 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
stamp "hold done"
timing_summary $::env(OUT)/t_repair.rpt
puts [exec cat $::env(OUT)/t_repair.rpt]
write_db $::env(OUT)/t.odb
