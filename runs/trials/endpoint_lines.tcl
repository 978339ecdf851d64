# Writes one line per failing SS setup endpoint (slack in ps, startpoint,
# endpoint) into the file named, from the parasitics already read; shared
# by gr_endpoints.tcl and final_endpoints.tcl.
proc write_failing_endpoints {file} {
  set f [open $file w]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set sp [get_full_name [get_property $path startpoint]]
    set ep [get_full_name [get_property $path endpoint]]
    puts $f "[format %.1f [get_property $path slack]] $sp $ep"
  }
  close $f
}
