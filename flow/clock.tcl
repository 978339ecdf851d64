source flow/setup.tcl
source flow/timing_summary.tcl
source flow/regions.tcl
source flow/scan.tcl

set out $flow_dir/cts
set reports $out/reports
file mkdir $reports
read_db $flow_dir/place/$design.odb
read_timing_views {SS FF}
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_dont_use $dont_use_cells
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Arrivals are read straight from the timer, which must be brought up to
# date first.
proc arrival_ps {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [arrival_ps $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# SRAM CLOCK PINS
# The macros are taken off the clock net while the tree is built, otherwise
# the builder gives them a macro tree of their own with no tie to the
# register sinks. They are tapped from the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $inst
  $pin disconnect
}

# CLOCK TREES
# Clock wires are estimated on M5 (see setup.tcl). Leaf clusters of 20 sinks
# within 30 um keep the leaf nets short for the 60 ps clock slew limit at
# typical. Non-default rules are left off because the resizer stops with
# ODB-0445 on them after the tree. Dummy loads are left out because the
# builder stops with CTS-0118 on them, although their masters are in the
# database.
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 30 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# LEAVES AND SCAN
# Leaves that reach two regions are split, so that every leaf serves one
# region, and the chains are stitched again leaf by leaf, so that a shift
# hop stays between flops of one leaf.
lassign [split_leaves $block] split_count copy_count
puts "Split $split_count leaves across regions with $copy_count copies"
puts "Split [split_long_leaves $block 60.0 8] leaves longer than 60 um"

set ::clock_tree_built 1
read_sdc_on_parasitics constraints/depth_convert_func.sdc {estimate_parasitics -placement}
puts "Chains of [restitch_by_leaf $block] flops"
estimate_parasitics -placement

# CROSSING BALANCE
# The axi_clk tree drives 365 sinks against about 18,000 on clk, so it
# arrives early. A chain of buffers at its root brings its mean arrival to
# that of clk, so crossings between the two see no skew of their own.
set clk_mean [mean_register_arrival clk]
set axi_mean [mean_register_arrival axi_clk]
puts [format "Before balance: clk mean %.1f ps, axi_clk mean %.1f ps" $clk_mean $axi_mean]
lassign [[$block findBTerm axi_clk] getFirstPinLocation] found pin_x pin_y
set chain_x [expr {double($pin_x) / $dbu}]
set chain_y [expr {double($pin_y) / $dbu - 4.0}]
set stages 0
set stage_delay 0.0
while {$clk_mean - $axi_mean > 0.6 * $stage_delay && $stages < 40} {
  insert_buffer -net axi_clk -buffer_cell BUFx4_ASAP7_75t_L -buffer_name axi_clk_delay_$stages \
      -net_name axi_clk_delay_net_$stages -location [list $chain_x $chain_y]
  incr stages
  estimate_parasitics -placement
  set previous $axi_mean
  set axi_mean [mean_register_arrival axi_clk]
  set stage_delay [expr {max($axi_mean - $previous, 1.0)}]
}
puts [format "After balance: clk mean %.1f ps, axi_clk mean %.1f ps, %d delay stages" \
    $clk_mean $axi_mean $stages]

# SRAM TAPS
# Each macro clock pin gets its own buffer, driven from the ungated clk tree
# at the point that lands the pin about 60 ps ahead of the mean register
# arrival. That lead covers the 50 ps hold of the macro inputs without
# hold buffers on every address and data bit.
set sram_lead 60.0
set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}
set taps {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_pin [get_pins [[$driver getInst] getName]/Y]
  set arrival [arrival_ps $driver_pin]
  if {$arrival eq ""} continue
  lassign [$driver getAvgXY] found x y
  lappend taps [list $net $arrival $x $y]
}

proc nearest_tap {taps target pin_x pin_y} {
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $::dbu}]
    # One micron of distance is counted as 0.1 ps of arrival error.
    set cost [expr {abs($arrival - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

set sram_buffer_delay 25.0
set sram_buffers {}
foreach inst $sram_pins {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -3.0 : 3.0}]
  set tap [nearest_tap $taps [expr {$clk_mean - $sram_lead - $sram_buffer_delay}] $pin_x $pin_y]
  $pin connect [lindex $tap 0]
  lappend sram_buffers [list $inst $tap [expr {double($pin_x) / $dbu + $side}] [expr {double($pin_y) / $dbu}]]
}

# The reconnection bypasses the estimator, which refuses to buffer
# (EST-0104) until the parasitics are estimated again.
estimate_parasitics -placement
set index 0
foreach entry $sram_buffers {
  lassign $entry inst tap x y
  insert_buffer -net [[lindex $tap 0] getName] -load_pins [get_pins [$inst getName]/clk] \
      -buffer_cell BUFx4_ASAP7_75t_L -buffer_name sram_clock_buffer_$index -net_name sram_clock_net_$index \
      -location [list $x $y]
  incr index
}
estimate_parasitics -placement

# The buffer and its wire take more than the first guess, so every tap is
# chosen again with the delay measured behind it.
foreach entry $sram_buffers {
  lassign $entry inst tap
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set behind [expr {[arrival_ps [get_pins [$inst getName]/clk]] - [lindex $tap 1]}]
  set better [nearest_tap $taps [expr {$clk_mean - $sram_lead - $behind}] $pin_x $pin_y]
  set input [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
  if {[lindex $better 0] ne [lindex $tap 0]} {
    $input disconnect
    $input connect [lindex $better 0]
  }
}
estimate_parasitics -placement

set report [open $reports/sram_clock.rpt w]
puts $report [format "%-48s %10s %10s" macro "arrival ps" "lead ps"]
foreach inst $sram_pins {
  set name [$inst getName]/clk
  set arrival [arrival_ps [get_pins $name]]
  puts $report [format "%-48s %10.1f %10.1f" $name $arrival [expr {$clk_mean - $arrival}]]
}
puts $report [format "clk register mean %.1f ps at SS" $clk_mean]
close $report

# REPORTS BEFORE REPAIR
timing_summary $reports/timing.before_repair.rpt
report_clock_skew -setup -digits 1 > $reports/skew.before_repair.rpt
report_clock_latency -digits 1 > $reports/latency.before_repair.rpt

# SETUP REPAIR
# SLVT swaps stay allowed, as at placement.
set start_instances [llength [$block getInsts]]
repair_timing -setup -repair_tns 100 -max_passes 5

# HOLD REPAIR
# The delay cells, which the platform bars with every other xp cell, are
# freed for hold alone. Shift enable is released so that the scan chain hops, which only
# the shift mode times, are repaired in the same pass.
set before_hold [llength [$block getInsts]]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -setup_margin 20 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
set_dont_use $dont_use_cells
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

# LEGALIZATION
puts "Joined [join_fences $block] tree and repair cells to their fences"
# Free cells that the resizer put inside a fence must leave it, which can
# take them further than the default search.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS AFTER REPAIR
timing_summary $reports/timing.cts.rpt
set report [open $reports/timing.cts.rpt a]
puts $report "setup repair added [expr {$before_hold - $start_instances}] cells, hold repair $hold_buffers"
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report
report_clock_skew -setup -digits 1 > $reports/skew.cts.rpt
report_clock_skew -hold -digits 1 >> $reports/skew.cts.rpt
report_clock_latency -digits 1 > $reports/latency.cts.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.cts.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.cts.rpt

set report [open $reports/sram_clock.rpt a]
set clk_mean [mean_register_arrival clk]
puts $report "After repair"
foreach inst $sram_pins {
  set name [$inst getName]/clk
  set arrival [arrival_ps [get_pins $name]]
  puts $report [format "%-48s %10.1f %10.1f" $name $arrival [expr {$clk_mean - $arrival}]]
}
puts $report [format "clk register mean %.1f ps, axi_clk register mean %.1f ps at SS" $clk_mean \
    [mean_register_arrival axi_clk]]
close $report

write_db $out/$design.odb
