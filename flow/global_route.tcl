source flow/setup.tcl
source flow/regions.tcl

set out $flow_dir/groute
set reports $out/reports
file mkdir $reports

# STEPS
# Each step runs in a session of its own:
# clock:  slew and capacitance repaired on placement estimates, then the
#         clock nets routed alone, globally and in detail;
# signal: the signal nets routed globally around the clock wires;
# repair: setup repaired on global-route parasitics;
# timing: the result timed again.
# The global router estimates parasitics only for the nets that it routed
# or read in its own session: in the session of the signal route the clock
# nets, which it skips for their wires, would have none. A fresh session
# reads every net's guides from the database, the clock nets' too, which
# the detailed router saved from their wires.
if {![info exists ::env(GR_STEP)]} {
  foreach step {clock signal repair timing} {
    exec env GR_STEP=$step openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
  }
  exit
}
set step $::env(GR_STEP)
set clock_db $out/$design.clock.odb
set signal_db $out/$design.signal.odb
switch $step {
  clock {read_db $flow_dir/cts/$design.odb}
  signal {read_db $clock_db}
  repair {read_db $signal_db}
  timing {read_db $out/$design.odb}
  default {error "GR_STEP is '$step', expected clock, signal, repair or timing"}
}
read_timing_views {SS FF}
set ::clock_tree_built 1
set sdc_file constraints/depth_convert_func.sdc
read_parasitic_estimates
set_dont_use $dont_use_cells
set_thread_count $threads
source flow/timing_summary.tcl

if {$step eq "clock"} {
# FENCES RELEASED
# Placement is done, and from here a cell moves only a few microns in
# legalization. The resizer legalizes its own buffers during repair on
# global-route parasitics with a fixed search distance, and a repair buffer
# that it puts inside a fence, or over a macro beside a channel, cannot
# leave within that distance while the fences are exclusive. Every fence
# but the pass band is removed, so such a buffer settles in the channel or
# the fence beside it.
release_fences [ord::get_db_block] pass_stage

# SLEW AND CAPACITANCE ON PLACEMENT ESTIMATES
# repair_design on global-route parasitics reroutes the dirty nets through
# the whole global router after every repeater it makes, and on this block
# that took more than 110 minutes without finishing its first pass. Slew,
# capacitance and long wires are repaired here on placement estimates, and
# legalized once; timing is repaired on the routed estimates below. The ECO
# stage keeps the routed wires and repairs slew and capacitance again only
# when run with ECO_REROUTE=1.
read_sdc_on_parasitics $sdc_file {estimate_parasitics -placement}
repair_design
detailed_placement -max_displacement {2000 400}

# CLOCK ROUTED FIRST
# The clock nets are routed alone, globally and in detail, before any signal
# net, so that they take the direct routes that the tree stage estimated.
# Routed in one global route with the signal nets, the feed of leaf 3 left
# its driver east of the plane store and ran north to y 144 and back, 288 um
# for a 98 um span, moved by the congestion at the mouth of channel C1 and
# at the north-west fence's east edge (469 ps of slew at SS on the sign-off
# run of 537c2bd); routed first, it took 156.5 um, and at global route after
# repair SS setup went from -164.7 to -63.1 ps and FF hold from -97.6 to
# -16.2 ps (runs, Clock routed first). The signal nets are marked special
# for that route, which both routers skip, and unmarked after it.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  $net setSpecial
  lappend held $net
}
puts "Clock route: [llength $held] signal nets held back"
global_route_layers
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $reports/drc.clock.rpt -save_guide_updates -verbose 1
foreach net $held {
  $net clearSpecial
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "Clock route: $unrouted clock nets have no wire"
}
write_db $clock_db
exit
}

# Cells on a clock net keep their place from here, so that the clock wires
# still reach their pins.
proc lock_clock_cells {block} {
  set locked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  return $locked
}

if {$step eq "timing"} {
  global_route_layers
  read_sdc_on_parasitics $sdc_file {estimate_parasitics -global_routing}
  timing_summary $reports/timing.repair.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.groute.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.groute.rpt
  exit
}

if {$step eq "signal"} {
# GLOBAL ROUTE
# Nets between the channels and the sequencer must run north around the
# macro row, and the router's Steiner trees first put them over it. At the
# placer's 0.25 adjustment on every layer the overflow over the macros
# stalled, because the detours found no room north of the row, and at 0.10
# on every layer global routing converged but packed M2 to M4 so full that
# detailed routing did not converge (runs, Third full pass). M2 to M4 keep
# the placer's 0.25, where pins and short wires crowd, and the long detours
# take M5 to M7 at 0.10 (global_route_layers in setup.tcl). On the third
# pass's database the overflow then fell from 440 after 10 iterations to 31
# after 20 and 10 after 30, one track each in scattered cells, at about a
# minute an iteration (runs, Routing convergence). The router stops after
# 30 iterations and hands such a remainder to detailed routing; the stage
# log keeps the final congestion report with the overflow that is left.
global_route_layers
global_route -congestion_iterations 30 -allow_congestion -congestion_report_iter_step 10 -verbose \
    -congestion_report_file $reports/congestion.rpt
write_db $signal_db
exit
}

global_route_layers
read_sdc_on_parasitics $sdc_file {estimate_parasitics -global_routing}
timing_summary $reports/timing.groute.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.before_repair.rpt

# SETUP REPAIR ON ROUTED ESTIMATES
# Setup is repaired on the global-route parasitics, outside incremental
# routing; the resizer reroutes the nets of each move as it goes. Its new
# cells are legalized and routed once at the end.
# The overflow left by the router is not worked on again after each move:
# the resizer's reroutes get no congestion iterations of their own.
# The guides read from the database, the clock nets' as the detailed router
# left them, may exceed the global router's capacity in places, and each
# reroute of the resizer is then allowed to end with that congestion.
grt::set_congestion_iterations 0
grt::set_allow_congestion 1
repair_timing -setup -repair_tns 100 -max_passes 5

# HOLD
# Hold is not repaired here. On global-route parasitics each hold buffer
# reroutes the dirty nets and those near congestion over the whole grid,
# and the repair had not printed its second row after 45 minutes. With the
# routed parasitics read back as fixed ones and the resizer on placement
# estimates, the resizer estimated every net again and timed the block on
# placement estimates. The tree stage repairs hold on placement estimates,
# and the ECO stage's hold rounds mend it on extracted parasitics with the
# enable of scan freed (runs, Repair after global routing).
# The cells on clock nets are locked first, so that they neither join a
# fence nor move: on the run of 48fcabb a BUFx12 of the clk tree whose
# sinks were all pass registers joined the pass band's fence here, was set
# on the fence's corner off the site grid, away from its clock wires, and
# the route stage's placement check failed (runs, Landing state with the
# L2 port).
set locked [lock_clock_cells [ord::get_db_block]]
puts "Joined [join_fences [ord::get_db_block]] repair cells to their fences"
global_route -start_incremental -congestion_iterations 30 -allow_congestion
# Free cells that the resizer put inside a fence must leave it, which can
# take them further than the default search.
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion.repair.rpt
write_db $out/$design.odb
# In this session the router's estimates after the incremental route miss
# the routes of many clock pins (EST-0026 on 1,000 of them in trial H), so
# the result is timed in the next step's session.

