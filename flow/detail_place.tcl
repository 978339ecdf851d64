source flow/setup.tcl
source flow/regions.tcl

set out $flow_dir/place
read_db $out/$design.global.odb
read_timing_views SS
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_dont_use $dont_use_cells
set_thread_count $threads

# ELECTRICAL AND TIMING REPAIR
# Setup is repaired with ideal clocks. SLVT swaps are allowed here, because
# the lane compare and the L2 write-data enable are over the period in LVT;
# report.tcl counts the SLVT share against its 28% limit.
estimate_parasitics -placement
# The resizer leaves nets under case analysis alone, so the shift enable,
# constant in func, gets its tree with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

# LEGALIZATION
puts "Joined [join_fences [ord::get_db_block]] repair cells to their fences"
# Free cells that the resizer put inside a fence must leave it, which can
# take them further than the default search.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/$design.odb
write_def $out/$design.def
