proc slack_summary {corner side} {
  set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
  return [format "%-3s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $worst 0] slack] $tns [llength $paths]]
}

proc timing_summary {file} {
  set report [open $file w]
  foreach corner {SS FF} {
    puts $report [slack_summary $corner max]
    puts $report [slack_summary $corner min]
  }
  close $report
}
