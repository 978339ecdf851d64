# Trial S: steps setup, setup_route and setup_extract, appended to
# flow/eco.tcl (after its hold steps) and run one by one with ECO_STEP set,
# on the ECO database of the run of 0417760 resumed from its route stage
# (depth_convert.swapped.odb and depth_convert.after.spef in FLOW_DIR/eco).
# With global_route -start_incremental before repair_timing, repair stopped
# with RSZ-0074; without it, as below, repair_timing ended in a segmentation
# fault. Neither reached the route step.
# SETUP ROUND ON THE ROUTED BLOCK (trial)
# The repair step's setup repair, run again on the new route's own
# extraction; only the changed cells are placed and only the nets on their
# pins lose their wires.
if {$step eq "setup"} {
  read_db $out/$design.swapped.odb
  read_timing $out/$design.after.spef
  read_parasitic_estimates
  set_dont_use $dont_use_cells
  set_thread_count $threads
  set block [ord::get_db_block]

  # With the saved guides loaded (global_route -start_incremental), repair
  # estimated the nets that it changed from them and stopped with RSZ-0074
  # on a net whose guides reach one of its three pins. The round therefore
  # repairs without them, and the global route after it is a full one whose
  # guides serve only the nets that lost their wires.
  proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    dict set before [$inst getName] [cell_state $inst]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }

  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5
  timing_summary $reports/timing.setup_round.rpt

  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "Joined [join_fences $block] new cells to their fences"
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed [dict create]
  set counts {added 0 resized 0 moved 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $fill_cells} continue
    if {![dict exists $before $name]} {
      dict incr counts added
    } elseif {[dict get $before $name] ne [cell_state $inst]} {
      if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict incr counts resized
      } else {
        dict incr counts moved
      }
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
      dict set changed $name 1
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route_layers
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_iter_step 10 -verbose
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $out/$design.setup.odb
  set report [open $reports/setup_round.rpt w]
  puts $report "$counts, nets routed again [dict size $changed]"
  close $report
}

if {$step eq "setup_route"} {
  read_db $out/$design.setup.odb
  set_thread_count $threads
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $reports/drc.setup.rpt -min_access_points 6 -verbose 1
  write_db $out/$design.setup_routed.odb
}

if {$step eq "setup_extract"} {
  read_db $out/$design.setup_routed.odb
  set_thread_count $threads
  extract $out/$design.setup.spef
  read_timing $out/$design.setup.spef
  timing_summary $reports/timing.setup_routed.rpt
  electrical_summary setup_routed
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.setup_routed.rpt
}
