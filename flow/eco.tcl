source flow/setup.tcl
source flow/timing_summary.tcl
source flow/regions.tcl

set out $flow_dir/eco
set reports $out/reports
file mkdir $reports

# STEPS
# Each step runs in a session of its own. The extractor reorders every wire
# it reads and drops the router's patches, so a session that extracts never
# writes a database. The router gets the memory of the machine to itself.
if {![info exists ::env(ECO_STEP)]} {
  proc eco_step {step {round 0}} {
    exec env ECO_STEP=$step ECO_ROUND=$round openroad -no_init -exit -threads $::threads [info script] >@ stdout 2>@ stderr
  }
  # The stage works on the routed block's own wires: Vt swaps, up to
  # three sizing rounds and the hold rounds, each of which keeps every
  # wire or routes only the few nets that it changed. The repair with new
  # buffers and the new route of every signal net (steps repair, route
  # and extract) run only with ECO_REROUTE=1. On the sign-off run of
  # e960847 they took the block from SS setup -167.8 ps on 854 endpoints
  # to -18.7 ps on 4 on estimates, with 1,029 new cells, and the new route
  # then ended at 47 markers after two hours and read -1,406.4 ps: its
  # global route overflowed on 636 tracks (4 on the global-route stage's
  # own), over the SRAM row and at the top of the second channel, and the
  # detailed router sent nets there on detours (534 um of wire for a net
  # of 45 um half-perimeter; runs, Routed block kept in the ECO stage).
  set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
  if {$reroute} {
    set steps {before repair route extract swap size hold}
  } else {
    set steps {before swap size hold}
    file copy -force $flow_dir/route/reports/drc.rpt $reports/drc.rpt
    set file [open $reports/eco_changes.rpt w]
    puts $file "repair step not run (ECO_REROUTE unset): the routed block keeps its wires"
    puts $file "each round below lists the cells that it added, resized or moved"
    close $file
  }
  # ECO_FROM restarts the stage at a step whose inputs are on disk.
  set first [lsearch $steps [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "before"}]]
  if {$first < 0} {
    error "ECO_FROM must be one of $steps"
  }
  foreach step [lrange $steps $first [expr {[lsearch $steps size] - 1}]] {
    eco_step $step
  }

  # The router, keeping the other wires, can find no access point on a pin
  # of a net that the round did not touch (DRT-1231); the round is then
  # made again with that net's wires removed as well, the cure that the
  # sign-off tool's closing notes give for ECO routes.
  proc eco_route_step {step round log} {
    set status [catch {exec env ECO_STEP=$step ECO_ROUND=$round openroad -no_init -exit -threads $::threads \
        [info script] |& tee $log >@ stdout} message]
    if {!$status} {
      return {}
    }
    set pins {}
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $file
    if {![llength $pins]} {
      error "$step round $round: $message"
    }
    return [lsort -unique $pins]
  }

  # One round on the routed block: the edit step on the latest database,
  # then, if it changed cells, the detailed route of the nets that it
  # cleared and the extraction. Returns the number of changed cells.
  proc eco_round {edit round} {
    set access_pins {}
    for {set attempt 1} {1} {incr attempt} {
      set file [open $::out/access_pins w]
      puts $file [join $access_pins \n]
      close $file
      eco_step $edit $round
      set file [open $::out/$edit.count]
      set count [string trim [read $file]]
      close $file
      if {$count == 0} {
        return 0
      }
      set pins [eco_route_step ${edit}_route $round $::reports/${edit}_route$round.log]
      if {![llength $pins]} break
      if {$attempt == 4} {
        error "$edit round $round: DRT-1231 after $attempt attempts on $pins"
      }
      lappend access_pins {*}$pins
      puts "$edit round $round: DRT-1231 on $pins, made again with their nets' wires removed"
    }
    eco_step ${edit}_extract $round
    set file [open $::out/latest w]
    puts $file [dict get {size {sized_routed sized} hold {held_routed hold}} $edit]
    close $file
    return $count
  }

  if {$first <= [lsearch $steps size]} {
    set file [open $out/latest w]
    puts $file [expr {$reroute ? "swapped after" : "swapped before"}]
    close $file
    # Sizing rounds, while a round still changes cells: each times the
    # block on the extraction of the round before.
    for {set round 1} {$round <= 3} {incr round} {
      if {![eco_round size $round]} break
      set drc drc.size$round.rpt
    }
  }
  # Hold rounds: three with cells, and a last one that only times the
  # result.
  for {set round 1} {$round <= 4} {incr round} {
    if {![eco_round hold $round]} break
    set drc drc.hold$round.rpt
  }
  set file [open $out/latest]
  set last [lindex [read $file] 0]
  close $file
  file copy -force $out/$design.$last.odb $out/$design.odb
  if {[info exists drc]} {
    file rename -force $reports/drc.rpt $reports/drc.full.rpt
    file copy -force $reports/$drc $reports/drc.rpt
  }
  exit
}
set step $::env(ECO_STEP)

proc read_extraction {spef} {
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the extraction, it picked
# a register whose early arrival at SS is 437.3 ps, where sign-off, which
# reads the extraction first, picks one at 399.1 ps; the 38 ps hid the hold
# miss from scan_en and part of the output setup miss to scan_out[3] on the
# sign-off run of 2ad924b.
proc read_timing {spef} {
  read_timing_views {SS FF}
  set ::clock_tree_built 1
  read_sdc_on_parasitics constraints/depth_convert_func.sdc [list read_extraction $spef]
}

# The kit's rules hold one RC corner, which serves SS and FF.
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

proc electrical_summary {stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/electrical.$stage.rpt
  set report [open $::reports/timing.$stage.rpt a]
  puts $report [format "slew violators %d, capacitance violators %d, fanout violators %d" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $report
}

# Legalizes the cells whose master, location or orientation differs from
# the record of placed_cells in before (new ones too); the others stay
# where they are.
proc place_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      lappend locked $inst
    }
  }
  place_around $block $locked
}

# Legalizes the cells that are not in the list, which stay where they are.
proc place_around {block locked} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  puts "Joined [join_fences $block] new cells to their fences"
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Master, location and orientation of every cell but the fill.
proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} continue
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

# The database and extraction of the latest routed state of the stage,
# as the driver names them in the file latest.
proc read_latest {} {
  set file [open $::out/latest]
  lassign [read $file] db spef
  close $file
  read_db $::out/$::design.$db.odb
  read_timing $::out/$::design.$spef.spef
}

# Removes the wires of the named nets, and of the nets of the pins where an
# earlier attempt's router found no access point (file access_pins); each
# of the latter is connected again, so that the incremental global route
# routes it anew. Returns the names with those nets added.
proc clear_nets {block changed} {
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set file [open $::out/access_pins]
  set access_pins [split [string trim [read $file]] \n]
  close $file
  foreach pin $access_pins {
    # The router prints the name with its brackets escaped.
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "instance of pin $pin not found"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "pin $pin not found"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $iterm disconnect
    $iterm connect $net
    dict set changed [$net getName] 1
  }
  return $changed
}

# EXTRACTION OF THE ROUTED DATABASE
if {$step eq "before"} {
  read_db $flow_dir/route/$design.odb
  set_thread_count $threads
  extract $out/$design.before.spef
}

# REPAIR
if {$step eq "repair"} {
  read_db $flow_dir/route/$design.odb
  read_timing $out/$design.before.spef
  read_parasitic_estimates
  set_dont_use $dont_use_cells
  set_thread_count $threads
  set block [ord::get_db_block]
  timing_summary $reports/timing.before.rpt
  electrical_summary before

  proc signal_pins {} {
    set nets [dict create]
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
      }
      dict set nets [$net getName] [lsort $pins]
    }
    return $nets
  }

  set cells_before [placed_cells]
  set nets_before [signal_pins]
  set fill_before [expr {[llength [$block getInsts]] - [dict size $cells_before]}]

  # Nets that repair creates or changes keep no extracted parasitics until
  # the extraction after routing, so repair sees them without wire load.
  remove_fillers
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5

  # The enable of scan is freed for hold, as in the tree stage, so that the
  # shift hops keep their buffers. The setup margin keeps hold buffers off
  # paths that would then fail setup.
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 10
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $dont_use_cells
  timing_summary $reports/timing.repair.rpt

  # Cells that repair left alone are locked, so only new and resized cells
  # move and the placement that the extraction timed stays.
  place_changed $block $cells_before

  # Changed cells and nets
  set cells_after [placed_cells]
  set nets_after [signal_pins]
  set added {}
  set resized {}
  set moved {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend added $name
      continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      lappend resized $name
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      lappend removed $name
    }
  }

  set changed [dict create]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $nets_after [$net getName]]} {
        dict set changed [$net getName] 1
      }
    }
  }

  # ROUTE AGAIN FROM THE START
  # On the fourth full pass the stage kept the routed wires and routed only
  # the changed nets and the nets of the cells beside them (23,730 nets),
  # in guides from an incremental global route over the guides that the
  # detailed router had saved. That global route ended with congestion
  # whether the layers kept their adjustments or had none, and the detailed
  # route of those nets began with 98,226 markers, most of them shorts on M2
  # to M4, many against the SRAM macros and the supply straps, and stood at
  # 2,396 after twelve iterations (runs, Fourth full pass). Keeping the
  # guides that the detailed router saved for the unchanged nets did not
  # serve either: a global route of the changed nets around the kept wires
  # sent them on detours (SS setup -591.1 ps after the route), and one that
  # routed them as if alone left a detailed route that did not converge
  # (42,869 markers after three iterations; runs, ECO route in the kept
  # guides). The repaired block is
  # therefore routed again from the start, as at the route stage: every
  # signal wire is removed, the global route is run in full with the
  # settings of the global-route stage, and the detailed route starts from
  # the clock wires alone. The clock nets keep their wires, since repair
  # does not touch them and the timing it repaired rests on them: with the
  # clock routed again too, the release run's hold went from +5.0 ps on
  # estimates to -144.0 ps at FF after the route; with the clock wires kept
  # (trial C on the same database) to -13.9 ps (runs, Release run).
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  global_route_layers
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_iter_step 10 -verbose \
      -congestion_report_file $reports/congestion.rpt

  # Fill as at routing
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  set fill_after [expr {[llength [$block getInsts]] - [dict size $cells_after]}]
  write_db $out/$design.repaired.odb

  set report [open $reports/eco_changes.rpt w]
  puts $report "added instances [llength $added]"
  puts $report "removed instances [llength $removed]"
  puts $report "resized instances [llength $resized]"
  puts $report "moved instances [llength $moved]"
  puts $report "nets changed [dict size $changed]"
  puts $report "nets routed again $rerouted (every signal net; clock nets keep their wires)"
  puts $report "fill cells removed $fill_before, placed $fill_after"
  puts $report "\nADDED"
  foreach name $added {
    puts $report "$name [lindex [dict get $cells_after $name] 0]"
  }
  puts $report "\nREMOVED"
  foreach name $removed {
    puts $report "$name [lindex [dict get $cells_before $name] 0]"
  }
  puts $report "\nRESIZED"
  foreach name $resized {
    puts $report "$name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
  }
  puts $report "\nMOVED"
  set dbu [$block getDbUnitsPerMicron]
  foreach name $moved {
    lassign [dict get $cells_before $name] master x0 y0
    lassign [dict get $cells_after $name] master x1 y1
    puts $report [format "%s %.3f um" $name [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
  }
  puts $report "\nCHANGED NETS"
  foreach name [lsort [dict keys $changed]] {
    puts $report $name
  }
  close $report
}

# DETAILED ROUTE
# Every signal net of the repaired block, around the kept clock wires.
if {$step eq "route"} {
  read_db $out/$design.repaired.odb
  set_thread_count $threads
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $reports/drc.rpt -save_guide_updates -verbose 1
  write_db $out/$design.routed.odb
}

# EXTRACTION OF THE NEW ROUTE
if {$step eq "extract"} {
  read_db $out/$design.routed.odb
  set_thread_count $threads
  extract $out/$design.after.spef
}

# VT SWAP ON THE ROUTED BLOCK
# Setup is repaired on the extraction of the routed block (of the new
# route with ECO_REROUTE=1), by swaps alone. Every LVT logic cell on a
# failing SS path takes its SLVT twin, whose outline and pins are the LVT cell's, so each
# wire stays as routed and the extraction still holds. On the databases of
# the sign-off run of 6473c0f, 2,031 swaps took the ECO stage's route from
# 1,008 failing SS endpoints to 365 and left hold as it was. The flops at
# either end of a failing path take their twin too, where hold keeps 15 ps
# at SS and FF into the flop and out of it with scan_en free: 166 of them
# took that route from -356.5 to -323.7 ps, hold unchanged (runs, Vt swap
# after routing).
if {$step eq "swap"} {
  if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)} {
    read_db $out/$design.routed.odb
    read_timing $out/$design.after.spef
    set before route
  } else {
    read_db $flow_dir/route/$design.odb
    read_timing $out/$design.before.spef
    set before before
  }
  read_parasitic_estimates
  set_thread_count $threads
  set db [ord::get_db]
  timing_summary $reports/timing.$before.rpt
  electrical_summary $before

  # A swap calls back into the global router, which crashes on a block
  # whose routes it has not loaded (signal 11 in GlobalRouter::addDirtyNet).
  # An incremental route that is never ended loads them and changes nothing.
  global_route_layers
  global_route -start_incremental -allow_congestion

  proc twin {inst} {
    set twin [$::db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if {$twin eq "NULL"} {
      error "VT swap: [[$inst getMaster] getName] has no SLVT twin"
    }
    return $twin
  }

  proc hold_slack {pin} {
    set worst 1e30
    foreach corner {SS FF} {
      foreach path [find_timing_paths -scenes $corner -path_delay min -through $pin \
          -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    return $worst
  }

  proc hold_room {inst} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name =~ QN || name =~ D || name =~ SI || name =~ SE"] {
      if {[hold_slack $pin] < 15} {
        return 0
      }
    }
    return 1
  }

  set swapped {}
  for {set round 1} {$round <= 3} {incr round} {
    set cells [dict create]
    set flops [dict create]
    foreach path [find_timing_paths -scenes SS -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {![string match *_ASAP7_75t_L [$master getName]]} continue
        if {[$master isSequential]} {
          if {[string match SDFH* [$master getName]]} {
            dict set flops $inst 1
          }
        } else {
          dict set cells $inst 1
        }
      }
    }
    unset_case_analysis [get_ports scan_en]
    set flops [dict filter $flops script {inst value} {hold_room $inst}]
    set_case_analysis 0 [get_ports scan_en]
    set changes [dict merge $cells $flops]
    if {![dict size $changes]} break
    dict for {inst value} $changes {
      set master [twin $inst]
      lappend swapped "[$inst getName] [[$inst getMaster] getName] -> [$master getName]"
      $inst swapMaster $master
    }
    puts "VT swap round $round: [dict size $cells] logic cells, [dict size $flops] flops"
  }
  write_db $out/$design.swapped.odb

  set report [open $reports/eco_changes.rpt a]
  puts $report "\nVT SWAPPED AFTER THE ROUTE ([llength $swapped])"
  puts $report [join $swapped \n]
  close $report
  timing_summary $reports/timing.after.rpt
  electrical_summary after
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.after.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.after.rpt
}

# SETUP ROUNDS ON THE ROUTED BLOCK
# The Vt swaps do not reach every failing path. Each round sizes cells
# up, and swaps the Vt of those that the swap step left, on the routed
# block's own extraction; the nets on a
# resized cell's pins lose their wires and are routed again among the kept
# ones. It adds no buffer: a new net would be estimated from the saved
# guides, which do not reach every pin of every net (RSZ-0074 on trial S),
# and a swap needs the routes loaded (see the swap step). The repair
# therefore estimates the resized cells' nets from placement. On the ECO
# database of the resumed run of 0417760 the round gave 162 cells a new
# master (Vt twins keep their wires) and routed 194 nets again, to zero
# markers; on the new extraction SS setup went from -230.7 ps on 252
# endpoints (TNS -11.8 ns) to -175.6 ps on 48 (TNS -2.1 ns), and hold
# stayed positive at SS and FF (runs, Sizing round on the routed block).
if {$step eq "size"} {
  read_latest
  read_parasitic_estimates
  set_dont_use $dont_use_cells
  set_thread_count $threads
  set block [ord::get_db_block]
  global_route_layers
  global_route -start_incremental -allow_congestion
  est::set_parasitics_src placement
  set cells_before [placed_cells]
  repair_timing -setup -sequence sizeup,vt_swap -skip_buffering -skip_gate_cloning -skip_pin_swap \
      -setup_margin 5 -repair_tns 100 -max_passes 5
  timing_summary $reports/timing.size$::env(ECO_ROUND).rpt

  remove_fillers
  place_changed $block $cells_before

  # A Vt twin keeps its outline and pins, so its nets keep their wires.
  set resized {}
  set moved {}
  set changed [dict create]
  dict for {name state} [placed_cells] {
    if {![dict exists $cells_before $name]} {
      error "size step: repair added $name, which this round does not route"
    }
    set old [dict get $cells_before $name]
    if {$old eq $state} continue
    set vt_twin [expr {[regsub {_(L|SL|R)$} [lindex $old 0] {}] eq [regsub {_(L|SL|R)$} [lindex $state 0] {}]}]
    if {[lindex $old 0] ne [lindex $state 0]} {
      lappend resized "$name [lindex $old 0] -> [lindex $state 0]"
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
      lappend moved $name
    } elseif {$vt_twin} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set changed [$net getName] 1
      }
    }
  }
  set changed [clear_nets $block $changed]
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $out/$design.sized.odb

  set report [open $reports/eco_changes.rpt a]
  puts $report "\nSETUP ROUND $::env(ECO_ROUND): [llength $resized] cells resized, [llength $moved] moved, [dict size $changed] nets routed again"
  puts $report [join $resized \n]
  close $report
  set file [open $out/size.count w]
  puts $file [llength $resized]
  close $file
}

# DETAILED ROUTE AND EXTRACTION OF THE SETUP ROUND
# The router keeps every wire and routes the nets that the round cleared.
if {$step eq "size_route"} {
  read_db $out/$design.sized.odb
  set_thread_count $threads
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $reports/drc.size$::env(ECO_ROUND).rpt -verbose 1
  write_db $out/$design.sized_routed.odb
}

if {$step eq "size_extract"} {
  read_db $out/$design.sized_routed.odb
  set_thread_count $threads
  extract $out/$design.sized.spef
}

# HOLD ON THE ROUTED BLOCK
# The routes move the short paths from the scan_en port buffer to the
# scan-enable pins: on the run of 0417760 resumed from its route
# stage, sign-off read -21.8, -12.0 and -13.4 ps of shift hold at SS, TT
# and FF on 17, 6 and 12 such pins (u_axi_reset.reset_out_n/SE and pass
# registers, all on the port buffer's own net). Each round times the routed
# block on its own extraction with scan_en free and, while a scan-enable
# pin has less hold than the margin at SS or FF, puts one delay cell
# between the scan_en port and its loads, sized for the worst pin. That
# delays the whole scan-enable tree and touches only the two-pin nets at
# the port; shift gives scan_en 4 ns of a 10 ns period, and func holds it
# at 0. A delay cell in front of each failing pin instead (41 of them)
# opened the port buffer's 77-pin net, whose other pins then lost their
# extracted parasitics. The cell is timed in the next round, on the next
# extraction.
set hold_margin 10
set endpoint_hold_margin 3
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Delays at the smallest input slew and load of the LVT Liberty tables, ps
set hold_cell_delays {SS {19.0 28.6 39.5 51.6} FF {11.0 16.6 22.7 29.6}}

if {$step eq "hold"} {
  set round $::env(ECO_ROUND)
  read_latest
  read_parasitic_estimates
  set_thread_count $threads
  set block [ord::get_db_block]
  timing_summary $reports/timing.hold$round.rpt
  electrical_summary hold$round

  unset_case_analysis [get_ports scan_en]
  set misses [dict create]
  set worst {SS 1e30 FF 1e30}
  foreach corner {SS FF} {
    foreach path [find_timing_paths -scenes $corner -path_delay min -from [get_ports scan_en] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set slack [get_property $path slack]
      dict set misses [get_full_name [get_property $path endpoint]] $corner $slack
      dict set worst $corner [expr {min([dict get $worst $corner], $slack)}]
    }
  }
  set_case_analysis 0 [get_ports scan_en]

  set report [open $reports/eco_changes.rpt a]
  puts $report "\nHOLD ROUND $round: [dict size $misses] scan-enable pins under $hold_margin ps of hold from scan_en at SS or FF"
  dict for {pin slacks} $misses {
    puts $report [format "  %s (%s)" $pin [join [lmap {corner slack} $slacks {format "%s %.1f ps" $corner $slack}] ", "]]
  }
  # Endpoints with less than the endpoint margin of hold at SS or FF,
  # scan_en held at 0 (func); the sign-off run of 088cd77 missed hold at
  # FF by 0.6 ps on three staging write registers. Each gets a delay cell
  # in front of its pin where setup at SS keeps 20 ps beyond the cell's
  # delay; the cell then adds one net and opens only the net of that pin.
  set endpoint_misses [dict create]
  foreach corner {SS FF} {
    foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $endpoint_hold_margin] {
      set pin [get_property $path endpoint]
      if {[get_cells -quiet -of_objects $pin] eq ""} continue
      dict set endpoint_misses [get_full_name $pin] $corner [get_property $path slack]
    }
  }
  puts $report "[dict size $endpoint_misses] endpoints under $endpoint_hold_margin ps of hold at SS or FF in func"

  set inserted 0
  if {$round <= 3 && ([dict size $misses] || [dict size $endpoint_misses])} {
    global_route_layers
    global_route -start_incremental -allow_congestion
    unset_dont_use [get_lib_cells $hold_cells]
    set dbu [$block getDbUnitsPerMicron]
    set changed [dict create]
    set new_cells {}

    # Inserts one delay cell in front of the pins, at the given point in
    # database units, and adds its nets to the changed ones. Returns the
    # new cell.
    proc insert_hold_cell {cell pins x y name} {
      upvar changed changed new_cells new_cells dbu dbu
      insert_buffer -buffer_cell $cell -load_pins $pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name $name -net_name ${name}net
      # insert_buffer may append a number to the names that it is given.
      set found [get_cells -quiet ${name}*]
      if {[llength $found] != 1} {
        error "hold step: insert_buffer made no single cell $name* ([llength $found] found)"
      }
      set new [sta::sta_to_db_inst $found]
      foreach iterm [$new getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
      lappend new_cells $new
      return $new
    }

    # The smallest delay cell that covers each corner's need, ps.
    proc hold_cell_index {needs} {
      for {set index 0} {$index < 3} {incr index} {
        set enough 1
        dict for {corner need} $needs {
          if {[lindex [dict get $::hold_cell_delays $corner] $index] < $need} {
            set enough 0
          }
        }
        if {$enough} break
      }
      return $index
    }

    if {[dict size $misses]} {
      set needs [dict create]
      dict for {corner slack} $worst {
        if {$slack < 1e30} {
          dict set needs $corner [expr {$hold_margin - $slack}]
        }
      }
      set cell [lindex $hold_cells [hold_cell_index $needs]]
      set port_net [$block findNet scan_en]
      set loads {}
      dict set changed scan_en 1
      foreach iterm [$port_net getITerms] {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set load_inst [$iterm getInst]
      }
      if {![llength $loads]} {
        error "hold step: the scan_en port drives no cell"
      }
      set new [insert_hold_cell $cell $loads {*}[$load_inst getLocation] hold_scan_en_${round}_]
      puts $report [format "%s %s between the scan_en port and its %d loads (worst SS %.1f ps, FF %.1f ps)" \
          [$new getName] $cell [llength $loads] [dict get $worst SS] [dict get $worst FF]]
      incr inserted
    }

    set index 0
    dict for {name slacks} $endpoint_misses {
      set needs [dict create]
      dict for {corner slack} $slacks {
        dict set needs $corner [expr {$endpoint_hold_margin - $slack}]
      }
      set cell [lindex $hold_cells [hold_cell_index $needs]]
      set pin [get_pins $name]
      set setup 1e30
      foreach path [find_timing_paths -scenes SS -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set setup [get_property $path slack]
      }
      set cell_delay [lindex [dict get $hold_cell_delays SS] [lsearch $hold_cells $cell]]
      set text [join [lmap {corner slack} $slacks {format "%s %.1f ps" $corner $slack}] ", "]
      if {$setup < $cell_delay + 20} {
        puts $report [format "  %s (%s): not mended, SS setup %.1f ps" $name $text $setup]
        continue
      }
      # At the pin itself: an SRAM's origin lies far from its pins.
      set iterm [sta::sta_to_db_pin $pin]
      dict set changed [[$iterm getNet] getName] 1
      set new [insert_hold_cell $cell $pin {*}[lrange [$iterm getAvgXY] 1 2] hold_end_${round}_${index}_]
      puts $report [format "  %s (%s): %s %s in front, SS setup %.1f ps" $name $text [$new getName] $cell $setup]
      incr index
      incr inserted
    }
    set_dont_use $dont_use_cells
  }
  if {$inserted} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        lappend locked $inst
      }
    }
    place_around $block $locked
    set changed [clear_nets $block $changed]
    global_route -end_incremental -allow_congestion
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    write_db $out/$design.held.odb
    puts $report "nets routed again: [lsort [dict keys $changed]]"
  }
  close $report
  set file [open $out/hold.count w]
  puts $file $inserted
  close $file
}

# DETAILED ROUTE OF A HOLD ROUND
# The router keeps every wire and routes the nets that the round cleared.
if {$step eq "hold_route"} {
  set round $::env(ECO_ROUND)
  read_db $out/$design.held.odb
  set_thread_count $threads
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $reports/drc.hold$round.rpt -verbose 1
  write_db $out/$design.held_routed.odb
}

# EXTRACTION OF A HOLD ROUND
if {$step eq "hold_extract"} {
  read_db $out/$design.held_routed.odb
  set_thread_count $threads
  extract $out/$design.hold.spef
}

