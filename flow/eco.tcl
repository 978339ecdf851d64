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
  foreach step {before repair route after} {
    exec env ECO_STEP=$step openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
  }
  exit
}
set step $::env(ECO_STEP)

proc read_timing {} {
  read_timing_views {SS FF}
  set ::clock_tree_built 1
  read_sdc constraints/depth_convert_func.sdc
}

proc read_extraction {spef} {
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}

# The kit's rules hold one RC corner, which serves SS and FF.
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_extraction $spef
}

proc electrical_summary {stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/electrical.$stage.rpt
  set report [open $::reports/timing.$stage.rpt a]
  puts $report [format "slew violators %d, capacitance violators %d, fanout violators %d" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $report
}

# TIMING OF THE ROUTED DATABASE
if {$step eq "before"} {
  read_db $flow_dir/route/$design.odb
  read_timing
  set_thread_count $threads
  extract $out/$design.before.spef
  timing_summary $reports/timing.before.rpt
  electrical_summary before
}

# REPAIR
if {$step eq "repair"} {
  read_db $flow_dir/route/$design.odb
  read_timing
  read_extraction $out/$design.before.spef
  read_parasitic_estimates
  set_dont_use $dont_use_cells
  set_thread_count $threads
  set block [ord::get_db_block]

  proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  proc placed_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] in $::fill_cells} continue
      dict set cells [$inst getName] [cell_state $inst]
    }
    return $cells
  }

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
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "Joined [join_fences $block] new cells to their fences"
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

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

  # ROUTE AGAIN IN THE KEPT GUIDES
  # The repair above timed every unchanged net on its extracted wire. On the
  # sign-off run of 537c2bd the stage then removed every signal wire and ran
  # a new global route, whose different routes took SS setup from -45.3 ps
  # after repair to -288.6 ps after the route (runs, Sign-off run with the
  # clock wires kept). Keeping the wires and rerouting only the changed nets
  # did not converge: on the fourth full pass 2,396 markers stood after
  # twelve iterations, and trial D stopped with DRT-1231 at a pin of an
  # unchanged register (runs, Fourth full pass; Sign-off run with the clock
  # wires kept). A global route of the changed nets around the kept signal
  # wires, which fill the router's capacity, sent them on detours (trial E:
  # 333 um for 134 um of half-perimeter, SS setup -591.1 ps; runs, ECO
  # route in the kept guides). So the unchanged nets keep the guides that
  # the detailed router saved for their routed wires, and the changed nets
  # are routed as if alone:
  # 1. every signal wire is removed; the changed nets lose their guides too,
  #    and the unchanged nets are marked special, which the global router
  #    skips;
  # 2. the global route routes the changed nets around the clock wires;
  # 3. the unchanged nets are unmarked, and their guides compared with a
  #    copy taken in step 1 and rebuilt from it where they differ;
  # 4. the detailed route routes every signal net in its guides, around the
  #    clock wires, which stay.
  # The clock nets keep their wires, since repair does not touch them and
  # the timing it repaired rests on them: with the clock routed again too,
  # the release run's hold went from +5.0 ps on estimates to -144.0 ps at FF
  # after the route; with the clock wires kept (trial C on the same
  # database) to -13.9 ps (runs, Release run).
  proc guide_copy {net} {
    set copy {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend copy [list [$guide getLayer] [$guide getViaLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return [lsort $copy]
  }

  set signal_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend signal_nets $net
  }
  set kept_guides [dict create]
  set unguided 0
  set rerouted 0
  foreach net $signal_nets {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
    if {[dict exists $changed $name]} {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
    } else {
      set copy [guide_copy $net]
      if {![llength $copy]} {
        incr unguided
      }
      dict set kept_guides $name $copy
      $net setSpecial
    }
  }
  puts "ECO route: [expr {$rerouted - [dict size $kept_guides]}] changed nets to route globally; [dict size $kept_guides] unchanged nets keep their guides, $unguided of them with none"

  global_route_layers
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_iter_step 10 -verbose \
      -congestion_report_file $reports/congestion.rpt

  set rebuilt 0
  set changed_unguided 0
  foreach net $signal_nets {
    set name [$net getName]
    if {[dict exists $kept_guides $name]} {
      $net clearSpecial
      set copy [dict get $kept_guides $name]
      if {[guide_copy $net] ne $copy} {
        foreach guide [$net getGuides] {
          odb::dbGuide_destroy $guide
        }
        foreach item $copy {
          lassign $item layer via x0 y0 x1 y1 congested connected jumper
          set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
          $guide setIsConnectedToTerm $connected
          $guide setIsJumper $jumper
        }
        if {[guide_copy $net] ne $copy} {
          error "ECO route: the guides of $name could not be rebuilt"
        }
        incr rebuilt
      }
    } elseif {![llength [$net getGuides]]} {
      incr changed_unguided
    }
  }
  puts "ECO route: global route changed the guides of $rebuilt unchanged nets, which were rebuilt from their copies; $changed_unguided changed nets have no guide"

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
  puts $report "nets globally routed again [expr {$rerouted - [dict size $kept_guides]}] (the changed nets; the others keep their guides, $rebuilt of them rebuilt after the global route; $unguided unchanged and $changed_unguided changed nets without a guide)"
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
  write_db $out/$design.odb
}

# TIMING AFTER THE ECO
if {$step eq "after"} {
  read_db $out/$design.odb
  read_timing
  set_thread_count $threads
  extract $out/$design.after.spef
  timing_summary $reports/timing.after.rpt
  electrical_summary after
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.after.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.after.rpt
}
