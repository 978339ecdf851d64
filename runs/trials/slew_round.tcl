# Trial E: slew and capacitance repair on the routed block's extraction,
# with only the changed cells placed and only their nets routed again
# among the kept wires. STEP=repair reads DB and SPEF and writes
# OUT/repaired.odb; STEP=route writes OUT/routed.odb; STEP=extract writes
# OUT/routed.spef and the timing and electrical summaries. Run from the
# project's root with the flow's environment (PLATFORM_DIR, FLOW_DIR,
# NUM_CORES).
source flow/setup.tcl
source flow/timing_summary.tcl
source flow/regions.tcl
set out $::env(OUT)
file mkdir $out

proc read_timing {spef} {
  read_timing_views {SS FF}
  set ::clock_tree_built 1
  read_sdc_on_parasitics constraints/depth_convert_func.sdc [list read_spef_corners $spef]
}
proc read_spef_corners {spef} {
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}
proc electrical {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  puts [format "slew violators %d, capacitance violators %d" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if {$::env(STEP) eq "repair"} {
  read_db $::env(DB)
  read_timing $::env(SPEF)
  read_parasitic_estimates
  set_dont_use $dont_use_cells
  set_thread_count $threads
  set block [ord::get_db_block]
  timing_summary $out/timing.before.rpt
  electrical $out/electrical.before.rpt

  proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins_before [$net getName] [lsort $pins]
  }

  repair_design
  timing_summary $out/timing.repair.rpt

  global_route_layers
  global_route -start_incremental -allow_congestion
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
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    if {[[$inst getMaster] getName] in $fill_cells} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set changed [$net getName] 1
      }
    }
  }
  # Each changed net loses its wires and is connected again, so that the
  # incremental global route routes it anew.
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  # Pins where an earlier attempt's router found no access point
  # (DRT-1231), as the router names them, in EXTRA_PINS: their nets lose
  # their wires and are routed anew too.
  if {[info exists ::env(EXTRA_PINS)]} {
    foreach pin [split [string trim $::env(EXTRA_PINS)] " "] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $iterm disconnect
      $iterm connect $net
      dict set changed [$net getName] 1
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $out/repaired.odb
  puts "changed nets [dict size $changed], cells [llength [$block getInsts]]"
}

if {$::env(STEP) eq "route"} {
  read_db $out/repaired.odb
  set_thread_count $threads
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $out/drc.rpt -verbose 1
  write_db $out/routed.odb
}

if {$::env(STEP) eq "extract"} {
  read_db $out/routed.odb
  set_thread_count $threads
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/routed.spef
}

if {$::env(STEP) eq "time"} {
  read_db $out/routed.odb
  read_timing $out/routed.spef
  set_thread_count $threads
  timing_summary $out/timing.after.rpt
  electrical $out/electrical.after.rpt
}
