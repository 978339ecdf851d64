source flow/setup.tcl

set stage $::env(STAGE)
set reports $flow_dir/place/reports
file mkdir $reports
read_db $::env(REPORT_DB)
read_timing_views SS
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# CELLS
set kinds {scan_flop clock_gate buffer logic tap macro}
set counts [dict create flavour_L 0 flavour_SL 0]
set area [dict create]
foreach kind $kinds {
  dict set counts $kind 0
  dict set area $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDFH* $name]} {
    set kind scan_flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set area $kind [expr {[dict get $area $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$kind ni {macro tap}} {
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr counts flavour_$flavour
  }
}
set cells 0
set cell_area 0.0
foreach kind {scan_flop clock_gate buffer logic} {
  incr cells [dict get $counts $kind]
  set cell_area [expr {$cell_area + [dict get $area $kind]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area [dict get $area macro]
set tap_area [dict get $area tap]

set report [open $reports/cells.$stage.rpt w]
puts $report [format "%-28s %8s %12s" kind count "area um2"]
foreach kind $kinds {
  puts $report [format "%-28s %8d %12.1f" $kind [dict get $counts $kind] [dict get $area $kind]]
}
puts $report [format "%-28s %8d %12.1f" "standard cells" $cells $cell_area]
puts $report ""
foreach flavour {L SL} {
  set count [dict get $counts flavour_$flavour]
  puts $report [format "%-28s %8d %11.1f%%" "flavour $flavour" $count [expr {100.0 * $count / $cells}]]
}
puts $report ""
puts $report [format "core %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]
puts $report [format "utilization, cells and macros %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "utilization, cells, taps and macros %.2f%%" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report

# REGION DENSITIES
# Each fence as the floorplan drew it, and the core outside every fence and
# macro, where the gates that serve two regions are placed.
set regions {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  set dx [expr {min($bx2, $x2) - max($bx1, $x1)}]
  set dy [expr {min($by2, $y2) - max($by1, $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set report [open $reports/regions.$stage.rpt w]
puts $report [format "%-12s %10s %10s %10s %8s" region "rows um2" "cells um2" "taps um2" density]
set fenced_rows 0.0
set fenced_used 0.0
set fenced_taps 0.0
dict for {name box} $regions {
  set rows 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set rows [expr {$rows + [overlap $box [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]}]
  }
  set used 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set ibox [$inst getBBox]
    set part [overlap $box [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
    if {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $part}]
    } else {
      set used [expr {$used + $part}]
    }
  }
  set scale [expr {double($dbu) * $dbu}]
  puts $report [format "%-12s %10.1f %10.1f %10.1f %7.1f%%" $name [expr {$rows / $scale}] \
      [expr {$used / $scale}] [expr {$taps / $scale}] [expr {100.0 * $used / max($rows - $taps, 1)}]]
  set fenced_rows [expr {$fenced_rows + $rows}]
  set fenced_used [expr {$fenced_used + $used}]
  set fenced_taps [expr {$fenced_taps + $taps}]
}
set all_rows 0.0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  set all_rows [expr {$all_rows + double([$rbox dx]) * [$rbox dy]}]
}
set all_used 0.0
set all_taps 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match TAPCELL* [$master getName]]} {
    set all_taps [expr {$all_taps + $area}]
  } else {
    set all_used [expr {$all_used + $area}]
  }
}
set rows [expr {$all_rows - $fenced_rows}]
set used [expr {$all_used - $fenced_used}]
set taps [expr {$all_taps - $fenced_taps}]
puts $report [format "%-12s %10.1f %10.1f %10.1f %7.1f%%" outside [expr {$rows / $scale}] \
    [expr {$used / $scale}] [expr {$taps / $scale}] [expr {100.0 * $used / max($rows - $taps, 1)}]]
close $report

# TIMING AT SS
set report [open $reports/timing.$stage.rpt w]
foreach clock {clk axi_clk} {
  set violations [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0]
  set tns 0.0
  foreach path $violations {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -group_path_count 1 -endpoint_path_count 1]
  puts $report [format "%-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock \
      [get_property $worst slack] $tns [llength $violations]]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/paths.$stage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.$stage.rpt
