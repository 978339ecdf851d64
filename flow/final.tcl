source flow/setup.tcl

set out $flow_dir/final
set reports $out/reports
file mkdir $reports
read_db $flow_dir/eco/$design.odb
read_timing_views {SS FF}
set_thread_count $threads
source flow/timing_summary.tcl

# CHECKS
global_connect
check_placement -verbose
set report [open $reports/route_drc.rpt w]
set markers 0
set file [open $flow_dir/eco/reports/drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match violation* $line]} {
    incr markers
  }
}
close $file
puts $report "detailed route markers $markers"
close $report

# DATABASE AND NETLIST
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$design.v

# EXTRACTION
# The kit's rules hold one RC corner, so each corner's SPEF is the same
# extraction under its corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $out/$design.$corner.spef
}

# TIMING
set ::clock_tree_built 1
read_sdc_on_parasitics constraints/depth_convert_func.sdc {
  read_spef -corner SS $out/$design.SS.spef
  read_spef -corner FF $out/$design.FF.spef
}
timing_summary $reports/timing.final.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.final.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.final.rpt
