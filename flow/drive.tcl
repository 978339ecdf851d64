# DRIVE FOR LONG NETS
# Procedures of the tree stage (register drive) and of the global-route
# stage (drive pass on routed estimates).

proc channel_spans {block} {
  set spans {}
  foreach name {channel0 channel1} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      error "register drive: fence $name not found"
    }
    set box [lindex [$region getBoundaries] 0]
    lappend spans [list [$box xMin] [$box xMax] [$box yMax]]
  }
  return $spans
}

# Estimated route length of a net in database units, through the mouths.
proc routed_length {net spans} {
  set inside [dict create]
  set outside {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set channel -1
    foreach span $spans {
      lassign $span left right mouth
      if {$x >= $left && $x <= $right && $y < $mouth} {
        set channel [lsearch $spans $span]
      }
    }
    if {$channel < 0} {
      lappend outside [list $x $y]
    } else {
      dict lappend inside $channel [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend outside [list $x $y]
  }
  set length 0
  if {[dict size $inside] == 1 && ![llength $outside]} {
    set outside [lindex [dict values $inside] 0]
  } else {
    dict for {channel points} $inside {
      lassign [lindex $spans $channel] left right mouth
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set length [expr {$length + $mouth - [tcl::mathfunc::min {*}$ys] \
          + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      lappend outside [list [expr {($left + $right) / 2}] $mouth]
    }
  }
  set xs [lmap point $outside {lindex $point 0}]
  set ys [lmap point $outside {lindex $point 1}]
  return [expr {$length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc size_far_registers {block drives} {
  set spans [channel_spans $block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set length [expr {double([routed_length $net $spans]) / $dbu}]
    set twin ""
    foreach {threshold master} $drives {
      if {$length >= $threshold} {
        set twin $master
      }
    }
    if {$twin eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster $twin]
    dict incr counts $twin
  }
  return $counts
}

# DRIVE PASS
# Each logic cell that drives a net with a slew or capacitance miss takes
# the weakest cell of its family and Vt whose drive reaches its own times
# the worst miss ratio on the net over 0.8, or the strongest there is. Flops,
# clock gates and the cells of clock nets are left out, as are families
# with no stronger member. Returns the list of changes.
proc drive_strength {master} {
  if {![regexp {x([0-9]*)(p([0-9]+))?f?_ASAP7_75t_[A-Z]+$} $master -> whole frac_all frac]} {
    return 0
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$frac eq ""} {
    return [expr {double($whole)}]
  }
  return [expr {double("$whole.$frac")}]
}

proc drive_family {master} {
  regsub {x[0-9]*(p[0-9]+)?f?_ASAP7_75t_([A-Z]+)$} $master {|\2} family
  return $family
}

proc usable_master {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Misses of the timer's own check, as net -> worst ratio of value to
# limit. Every violator line of the report must parse.
proc electrical_misses {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set misses [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit value slack]} {
      close $handle
      error "drive pass: unparsed line in $file: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        close $handle
        error "drive pass: $name of $file is neither pin nor port"
      }
      set net [get_nets -quiet -of_objects $port]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] != 1 || $limit <= 0} continue
    set ratio [expr {$value / $limit}]
    if {![dict exists $misses $net] || [dict get $misses $net] < $ratio} {
      dict set misses $net $ratio
    }
  }
  close $handle
  return $misses
}

proc drive_pass {file} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[usable_master $name] && ![$master isSequential] && [$master getType] eq "CORE"} {
        lappend masters $name
      }
    }
  }
  set changes {}
  dict for {net ratio} [electrical_misses $file] {
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [string match ICG* $master]} continue
    set family [drive_family $master]
    set drive [drive_strength $master]
    if {$drive <= 0} continue
    set need [expr {$drive * $ratio / 0.8}]
    set best ""
    set strongest ""
    foreach candidate $masters {
      if {[drive_family $candidate] ne $family} continue
      set strength [drive_strength $candidate]
      if {$strength <= $drive} continue
      if {$strength >= $need && ($best eq "" || $strength < [drive_strength $best])} {
        set best $candidate
      }
      if {$strongest eq "" || $strength > [drive_strength $strongest]} {
        set strongest $candidate
      }
    }
    if {$best eq ""} {
      set best $strongest
    }
    if {$best eq ""} continue
    # Swapped in the database, not through the resizer, whose swap marks the
    # nets' parasitics invalid: on global-route parasitics the next repair
    # then stops on EST-0104, even after the parasitics are estimated again.
    # The caller estimates the changed nets again.
    $inst swapMaster [[ord::get_db] findMaster $best]
    lappend changes [format "%s %s -> %s (ratio %.2f)" [get_full_name $cell] $master $best $ratio]
  }
  return $changes
}
