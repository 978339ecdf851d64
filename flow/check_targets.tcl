source flow/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set database $::env(CHECK_DB)
set report [open $::env(REPORT) w]
set failures {}

proc note {line} {
  puts $line
  puts $::report $line
}

proc target {name figure limit passed} {
  if {$passed} {
    note "PASS $name $figure $limit"
  } else {
    note "FAIL $name $figure $limit"
    lappend ::failures $name
  }
}

proc section {name} {
  note ""
  note "\[$name\]"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

note "targets $mode $corner on $database"

# DATABASE AND TIMING VIEWS
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_timing_views $corner
set_thread_count $threads

# PARASITICS
# Estimates from placement serve development on an unrouted database only,
# so the report says which was used. They are read before the SDC and again
# after it (read_sdc_on_parasitics in setup.tcl).
proc read_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
      error "SPEF $::env(SPEF) does not exist"
    }
    read_spef $::env(SPEF)
    set source "parasitics $::env(SPEF)"
  } elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
    read_parasitic_estimates
    estimate_parasitics -placement
    set source "parasitics estimated from placement, for development only"
  } else {
    error "no SPEF given"
  }
  if {![info exists ::parasitics_noted]} {
    note $source
    set ::parasitics_noted 1
  }
}

# EXCEPTION CAPTURE
# Each exception command is wrapped while the SDC is read, so that its
# objects are seen as OpenSTA resolved them, together with the SDC line.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing}
set exceptions {}
set clock_slew_limits {}
foreach command $exception_commands {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args [info script] $::sta::include_line]
    uplevel 1 [linsert $args 0 ::sdc_COMMAND]
  }]
}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits $args
  }
  uplevel 1 [linsert $args 0 ::sdc_set_max_transition]
}

# The tree is built, so the SDC propagates the clocks and counts the port
# budgets from the mean register arrival, with the parasitics in place.
set ::clock_tree_built 1
set sdc_file constraints/${design}_$mode.sdc
read_sdc_on_parasitics $sdc_file read_parasitics
foreach command [concat $exception_commands set_max_transition] {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation
  note [string trim [sta::redirect_string_end]]
}


proc instance_path {module} {
  set found {}
  set file [open $::env(INSTANCES)]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq $module} {
      lappend found [lindex $line 1]
    }
  }
  close $file
  if {[llength $found] != 1} {
    error "expected one $module instance in $::env(INSTANCES), found [llength $found]"
  }
  return $found
}

proc resolve {object} {
  if {![catch {sta::object_type $object}]} {
    return [list $object]
  }
  foreach query {get_clocks get_pins get_ports get_cells get_nets get_lib_cells} {
    set found [$query -quiet $object]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

proc arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

if {$mode eq "func" && $corner eq "SS"} {

  # CELLS
  # Every instance with a signal pin counts as a cell. Macros and the
  # physical-only masters (taps, fill, decap, end caps, antenna diodes)
  # do not.
  section cells
  set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT \
      ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP RING}
  set cells 0
  set placed 0
  set cell_area 0.0
  set macro_area 0.0
  set flavours [dict create L 0 SL 0 R 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in $physical} continue
    set signal_pins [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signal_pins]} continue
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    } else {
      dict incr flavours other
    }
  }
  dict for {flavour count} $flavours {
    note [format "flavour %-6s %8d cells %6.2f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  note "counted: every instance with a signal pin, macros, taps, fill and decap left out"
  set slvt_share [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]
  target slvt_share [format %.2f%% $slvt_share] 28% [expr {$cells > 0 && $slvt_share <= 28.0}]

  # The requirements estimate about 50,000 cells. The plan corrects that to
  # the frozen netlist and a budget for port, tree, repair and hold cells,
  # and placement is held to the budget.
  note [format "standard cells %d, placed %d" $cells $placed]
  set cell_limit 95000
  target placed_cells $placed $cell_limit [expr {$placed == $cells && $placed <= $cell_limit}]

  # OUTLINE
  section outline
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  note [format "die %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] \
      [expr {double([$die dx]) / [$die dy]}]]
  note [format "core %.3f x %.3f um, aspect %.4f" $core_width $core_height [expr {$core_width / $core_height}]]

  # The floorplan sizes the core from the netlist at 48% until the outline
  # is frozen, after which frozen_core in the floorplan script holds it.
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
  set floorplan [[$floorplan_db getChip] getBlock]
  set start_core [$floorplan getCoreArea]
  set start_area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical} continue
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set start_width [um [$start_core dx]]
  set start_height [um [$start_core dy]]
  set script [open flow/floorplan.tcl]
  regexp -line {^set frozen_core \{([^\}]*)\}} [read $script] -> frozen_core
  close $script
  if {[llength $frozen_core] == 2} {
    lassign $frozen_core expected_width expected_height
    note "outline frozen at $expected_width x $expected_height um"
  } else {
    set expected_width $start_width
    set expected_height $start_height
    note "outline not frozen, taken from the floorplan database"
  }
  note [format "floorplan core %.3f x %.3f um" $start_width $start_height]

  set start_utilization [expr {100.0 * $start_area / ($start_width * $start_height)}]
  target starting_utilization [format %.2f%% $start_utilization] 48.00+-0.50% \
      [expr {abs($start_utilization - 48.0) <= 0.5}]
  set same [expr {abs($core_width - $expected_width) < 0.001 && abs($core_height - $expected_height) < 0.001 \
      && abs($start_width - $expected_width) < 0.001 && abs($start_height - $expected_height) < 0.001}]
  target core_size [format %.3fx%.3fum $core_width $core_height] \
      [format %.3fx%.3fum $expected_width $expected_height] $same
  set aspect [expr {$core_width / $core_height}]
  target core_aspect [format %.4f $aspect] 1.50+-0.01 [expr {abs($aspect - 1.5) <= 0.01}]
  target long_edges [expr {$core_width > $core_height ? "north-south" : "east-west"}] north-south \
      [expr {$core_width > $core_height}]
  note [format "final utilization %.2f%% (cells %.1f um2, macros %.1f um2)" \
      [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]

  # PASS-THROUGH STAGE
  # Every pass_in bit must reach exactly one register D pin, and that
  # register alone must start the paths to the pass_out bit of the same
  # name.
  section pass_stage
  set region [$block findRegion pass_stage]
  if {$region eq "NULL"} {
    error "no pass_stage region in $database"
  }
  set band [lindex [$region getBoundaries] 0]
  note [format "pass band %.2f to %.2f um east, %.2f to %.2f um north" \
      [um [$band xMin]] [um [$band xMax]] [um [$band yMin]] [um [$band yMax]]]
  set bits 0
  set good 0
  set reached [dict create]
  set trace_errors {}
  foreach port [get_ports pass_in_*] {
    incr bits
    set name [get_full_name $port]
    set partner [string map {pass_in_ pass_out_} $name]
    set ends [sta::get_fanout -from $port -endpoints_only -flat]
    set data_pins [lmap pin $ends {
      if {[get_property $pin lib_pin_name] ne "D"} continue
      set pin
    }]
    foreach pin $data_pins {
      dict set reached [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
    }
    if {[llength $ends] != 1 || [llength $data_pins] != 1} {
      lappend trace_errors "$name reaches [llength $data_pins] register D pins of [llength $ends] endpoints"
      continue
    }
    set register [get_cells -of_objects [lindex $data_pins 0]]
    set starts [sta::get_fanin -to [get_ports $partner] -startpoints_only -flat]
    set sources [lsort -unique [lmap pin $starts {get_full_name [get_cells -of_objects $pin]}]]
    if {$sources ne [list [get_full_name $register]]} {
      lappend trace_errors "$partner starts at $sources, not at [get_full_name $register]"
      continue
    }
    incr good
  }
  set inside 0
  dict for {name register} $reached {
    set box [[sta::sta_to_db_inst $register] getBBox]
    if {[$box xMin] >= [$band xMin] && [$box xMax] <= [$band xMax] && [$box yMin] >= [$band yMin] \
        && [$box yMax] <= [$band yMax]} {
      incr inside
    } else {
      lappend trace_errors "$name lies outside the pass band"
    }
  }
  foreach line [lrange $trace_errors 0 19] {
    note "  $line"
  }
  target pass_registers $good/$bits 536/536 [expr {$bits == 536 && $good == $bits}]
  target pass_band_registers $inside/[dict size $reached] 536/536 \
      [expr {[dict size $reached] == 536 && $inside == [dict size $reached]}]

  # Both budgets count from the mean clock arrival, so positive setup slack
  # on each side keeps the bus to one cycle edge to edge.
  foreach {name objects} [list pass_input_slack [list -from [get_ports pass_in_*]] \
                               pass_output_slack [list -to [get_ports pass_out_*]]] {
    set path [lindex [find_timing_paths {*}$objects -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      target $name none 0ps 0
      continue
    }
    set slack [get_property $path slack]
    note [format "%s worst %s to %s, arrival %.1f ps" $name \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property [lindex [get_property $path points] end] arrival]]
    target $name [format %.1fps $slack] 0ps [expr {$slack >= 0}]
  }

  # ROUTING LAYERS
  # Signal wires may use M2 to M7 only. V1 vias reach the M1 pins and are
  # counted apart from wires.
  section layers
  set wires [dict create]
  set vias [dict create]
  set routed_nets 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          dict incr vias [$via getName]
        } else {
          dict incr wires [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set special [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr special [[$box getTechLayer] getName]
        }
      }
    }
  }
  note [format "%-6s %12s %12s" layer "signal" "supply"]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
    note [format "%-6s %12d %12d" $layer [expr {[dict exists $wires $layer] ? [dict get $wires $layer] : 0}] \
        [expr {[dict exists $special $layer] ? [dict get $special $layer] : 0}]]
  }
  note "signal vias: [lsort -stride 2 -index 0 $vias]"
  note "routed signal nets $routed_nets"
  set outside 0
  dict for {layer count} $wires {
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
      incr outside $count
    }
  }
  if {$routed_nets == 0} {
    target signal_layers unrouted M2-M7 0
  } else {
    target signal_layers [expr {$outside ? "$outside-wires-outside" : "M2-M7"}] M2-M7 [expr {$outside == 0}]
  }
}

# EXCEPTIONS
# Every exception object is held against the register file's registers,
# their fan-in (writes, clock tree included) and their fan-out (reads).
# A clock object covers every register it clocks.
if {$corner eq "SS"} {
  section exceptions
  set regfile_path [instance_path pixel_regfile]
  set regfile_registers [lmap cell [all_registers -cells] {
    if {[string first "$regfile_path." [get_full_name $cell]] != 0} continue
    set cell
  }]
  note "register file $regfile_path, [llength $regfile_registers] registers"
  if {![llength $regfile_registers]} {
    error "no register-file registers found under $regfile_path"
  }

  proc sdc_reason {file line} {
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    # Step back to the first line of the command, then over its comment.
    set first [expr {$line - 1}]
    while {$first > 0 && [string index [lindex $lines [expr {$first - 1}]] end] eq "\\"} {
      incr first -1
    }
    set comment {}
    set index [expr {$first - 1}]
    while {$index >= 0 && [string match "#*" [string trim [lindex $lines $index]]]} {
      set comment [linsert $comment 0 [string trim [string range [string trim [lindex $lines $index]] 1 end]]]
      incr index -1
    }
    if {[regexp {;\s*#\s*(.*)$} [lindex $lines [expr {$line - 1}]] -> trailing]} {
      lappend comment $trailing
    }
    return [expr {[llength $comment] ? [join $comment " "] : "(no written reason)"}]
  }

  proc exception_objects {command arguments} {
    set objects {}
    set valued {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}
    set skipped {-comment}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set argument [lindex $arguments $index]
      if {$argument in $valued} {
        incr index
        lappend objects {*}[lindex $arguments $index]
      } elseif {$argument in $skipped || ($command eq "set_disable_timing" && $argument in {-from -to})} {
        incr index
      } elseif {[string index $argument 0] ne "-" && $command eq "set_disable_timing"} {
        lappend objects {*}$argument
      }
    }
    return $objects
  }

  set cone {}
  proc regfile_cone {} {
    if {[dict size $::cone]} {
      return $::cone
    }
    set data_pins {}
    set output_pins {}
    foreach cell $::regfile_registers {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
          lappend output_pins $pin
        } else {
          lappend data_pins $pin
        }
      }
    }
    dict set ::cone "" 1
    foreach pin [concat [sta::get_fanin -to $data_pins -flat] [sta::get_fanout -from $output_pins -flat]] {
      dict set ::cone [get_full_name $pin] 1
      if {[sta::object_type $pin] eq "Pin"} {
        dict set ::cone cell:[get_full_name [get_cells -of_objects $pin]] 1
        dict set ::cone lib:[get_property [get_cells -of_objects $pin] ref_name] 1
      }
    }
    return $::cone
  }

  proc touches_regfile {object} {
    switch [sta::object_type $object] {
      Clock {
        set clocked [dict create]
        foreach cell [all_registers -clock $object -cells] {
          dict set clocked [get_full_name $cell] 1
        }
        foreach cell $::regfile_registers {
          if {[dict exists $clocked [get_full_name $cell]]} {
            return "clock [get_full_name $object] clocks the register file"
          }
        }
      }
      Instance {
        if {[dict exists [regfile_cone] cell:[get_full_name $object]]} {
          return "cell [get_full_name $object] is on a register-file path"
        }
      }
      Pin - Port {
        if {[dict exists [regfile_cone] [get_full_name $object]]} {
          return "pin [get_full_name $object] is on a register-file path"
        }
      }
      Net {
        foreach pin [get_pins -of_objects $object] {
          if {[dict exists [regfile_cone] [get_full_name $pin]]} {
            return "net [get_full_name $object] is on a register-file path"
          }
        }
      }
      LibertyCell {
        if {[dict exists [regfile_cone] lib:[get_full_name $object]]} {
          return "cell type [get_full_name $object] is used on a register-file path"
        }
      }
    }
    return ""
  }

  note "exceptions in $sdc_file: [llength $exceptions]"
  set touching 0
  foreach exception $exceptions {
    lassign $exception command arguments file line
    note "  $command at line $line: [sdc_reason $file $line]"
    set hits {}
    foreach object [exception_objects $command $arguments] {
      set resolved [resolve $object]
      if {![llength $resolved]} {
        lappend hits "object $object matches nothing"
      }
      foreach item $resolved {
        set hit [touches_regfile $item]
        if {$hit ne ""} {
          lappend hits $hit
          break
        }
      }
    }
    if {[llength $hits]} {
      incr touching
      note "    touches the register file: [lindex $hits 0]"
    }
  }
  target regfile_exceptions_$mode $touching 0 [expr {$touching == 0}]
}

# CLOCK TREE PINS
# Walks each clock from its source through every cell whose output is
# still a clock, recording every pin on the way.
sta::worst_slack_cmd max
set tree_pins [dict create]
foreach clock [all_clocks] {
  set pending [get_property $clock sources]
  set seen [dict create]
  for {set next 0} {$next < [llength $pending]} {incr next} {
    set pin [lindex $pending $next]
    dict lappend tree_pins [get_name $clock] $pin
    set type [sta::object_type $pin]
    if {$type eq "Port" || [get_property $pin direction] eq "output"} {
      set net_name [expr {$type eq "Port" ? [[[$block findBTerm [get_full_name $pin]] getNet] getName] \
          : [get_full_name [get_nets -of_objects $pin]]}]
      foreach load [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $load direction] ne "input" || ![sta::is_clock $load]} continue
        lappend pending $load
      }
    } else {
      if {[get_property $pin is_register_clock]} continue
      foreach output [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $output direction] eq "output" && [sta::is_clock $output]} {
          if {![dict exists $seen [get_full_name $output]]} {
            dict set seen [get_full_name $output] 1
            lappend pending $output
          }
        }
      }
    }
  }
}

# CLOCK SLEW
# Judged only against a clock-path limit that the SDC sets. Otherwise the
# worst slew is reported.
section clock_slew
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set limit ""
  foreach arguments $clock_slew_limits {
    set value [lindex [lmap argument $arguments {
      if {[string is double -strict $argument]} { set argument } else { continue }
    }] 0]
    foreach argument $arguments {
      if {[string index $argument 0] eq "-" || [string is double -strict $argument]} continue
      foreach element $argument {
        foreach object [resolve $element] {
          if {[sta::object_type $object] eq "Clock" && [get_name $object] eq $clock_name} {
            set limit $value
          }
        }
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [dict get $tree_pins $clock_name] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  note [format "%s: %d tree pins, worst slew %.1f ps at %s" $clock_name \
      [llength [dict get $tree_pins $clock_name]] $worst $worst_pin]
  if {$limit eq ""} {
    note "$clock_name: the SDC sets no clock-path slew limit"
  } else {
    note "$clock_name: $over tree pins over the SDC's clock-path limit of $limit ps"
    target clock_slew_${clock_name}_${mode}_$corner [format %.1fps $worst] ${limit}ps [expr {$over == 0}]
  }
}

# CLOCK ARRIVALS
# One corner is loaded in each session, so every figure below belongs to
# this corner alone.
if {$mode eq "func"} {
  section clocks
  sta::worst_slack_cmd max
  note "late arrival of the active edge at every register clock pin, macros apart"
  note [format "%-8s %-3s %7s %9s %9s %9s %9s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps"]
  set means [dict create]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
      set arrival [arrival_ps $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      error "no register clock arrivals for [get_name $clock]"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means [get_name $clock] $mean
    note [format "%-8s %-3s %7d %9.1f %9.1f %9.1f %9.1f" [get_name $clock] $corner [llength $arrivals] \
        $low $mean $high [expr {$high - $low}]]
  }
  note [format "%-56s %10s %10s" "SRAM clock pin" "arrival ps" "lead ps"]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set arrival [arrival_ps $pin]
    note [format "%-56s %10.1f %10.1f" [get_full_name $pin] $arrival [expr {[dict get $means clk] - $arrival}]]
  }
}

# VERDICT
note ""
if {[llength $failures]} {
  note "FAIL targets $mode $corner: [join $failures {, }]"
  close $report
  exit 1
}
note "PASS targets $mode $corner"
close $report
