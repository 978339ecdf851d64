# REGION OF EACH UNIT
# Registers, clock gates and macros keep their module path in their names,
# which gives their region. The pass stage has a region of its own, and the
# AXI4-Lite registers and the reset stages stay free.
set region_of_path {
  u_staging.g_bank[0]. channel0
  u_staging.g_bank[1]. channel1
  u_l2_port. northwest
  u_swizzle. northwest
  u_expand. northwest
  u_staging. northwest
  u_regfile. northeast
  g_lane[ northeast
  u_fit. northeast
  u_sequencer. southeast
  u_pack. southeast
  u_plane_store. southeast
  u_pass. pass_stage
}

proc region_of_name {name} {
  set plain [string map {\\ {}} $name]
  foreach {prefix region} $::region_of_path {
    if {[string first $prefix $plain] == 0} {
      return $region
    }
  }
  return ""
}

# Gates take the region that holds most of their loads. Macros are listed
# too, so that their drivers find a region, and are left out of the fences
# by the caller. The netlist is walked backwards from the registers, so a
# gate is decided once all of its loads are. Only gates whose loads are all
# ports or free cells stay free. Free gates that served two regions
# were packed into the narrow strips between fences on the first attempt,
# which overflowed global routing there.
proc assign_regions {block} {
  set region [dict create]
  set waiting {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      set name_region [region_of_name [$inst getName]]
      if {$name_region ne ""} {
        dict set region $inst $name_region
      }
    } elseif {![string match TAPCELL* [$master getName]]} {
      lappend waiting $inst
    }
  }

  set decided [dict create]
  while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
      set regions {}
      set ready 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
          lappend regions ""
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set sink [$load getInst]
          set master [$sink getMaster]
          if {[dict exists $region $sink]} {
            lappend regions [dict get $region $sink]
          } elseif {[$master isBlock] || [$master isSequential] || [dict exists $decided $sink]} {
            lappend regions ""
          } else {
            set ready 0
            break
          }
        }
        if {!$ready} break
      }
      if {!$ready} {
        lappend still $inst
        continue
      }
      dict set decided $inst 1
      set counts [dict create]
      foreach name $regions {
        if {$name ne ""} {
          dict incr counts $name
        }
      }
      # A channel takes only gates that serve it alone, because every other
      # gate adds a net to its mouth.
      set best ""
      dict for {name count} $counts {
        if {[string match channel* $name] && ([dict size $counts] > 1 || "" in $regions)} continue
        if {$best eq "" || $count > [dict get $counts $best]} {
          set best $name
        }
      }
      if {$best ne ""} {
        dict set region $inst $best
      }
    }
    if {[llength $still] == [llength $waiting]} {
      error "region walk stalled with [llength $still] gates, the netlist has a loop"
    }
    set waiting $still
  }
  return $region
}

# FENCES
# Each fence is an exclusive region with a group of its own, so its members
# stay inside and every other cell is placed outside it.
proc make_fence {block name box members} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  set core [$block getCoreArea]
  if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
    error "fence $name at $box leaves the core"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $bottom $right $top
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  return $region
}

# Fill of a fence: member area against the box less the fixed cells in it.
proc fence_fill {block region} {
  set box [lindex [$region getBoundaries] 0]
  set free [expr {double([$box getDX]) * [$box getDY]}]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set cell [$inst getBBox]
    set width [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
    set height [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set free [expr {$free - double($width) * $height}]
    }
  }
  set area 0.0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $free}]
}

# NEW CELLS INTO FENCES
# Clock-tree, repair and hold cells join no group, so the legalizer would
# push them out of every fence, and a channel's leaf buffers out of the
# channel. Before each legalization, a free cell joins a group when all of
# its loads are members. A macro load counts as a member of its own
# region, so the SRAM clock taps join their channel. Buffer chains join
# from the loads up.
proc load_group {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  if {[[$inst getMaster] isBlock]} {
    return [region_of_name [$inst getName]]
  }
  return ""
}

proc join_group_of {inst} {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
    return ""
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return ""
  }
  set names {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lappend names [load_group [$load getInst]]
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] != 1} {
    return ""
  }
  return [lindex $names 0]
}

# A member that the resizer put outside its fence is moved to the nearest
# point inside, so that legalization only has to find a site close by.
proc clamp_into_fence {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$inst isFixed]} {
    return 0
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set new_x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
  set new_y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
  if {$new_x == $x && $new_y == $y} {
    return 0
  }
  $inst setLocation $new_x $new_y
  return 1
}

proc join_fences {block} {
  set groups [dict create]
  foreach group [$block getGroups] {
    dict set groups [$group getName] $group
  }
  set joined 0

  # A free cell that the resizer put inside a fence stays there as a
  # member. Moving it out would take it tens of microns from the cells it
  # was placed beside.
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
  }

  set pending [$block getInsts]
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      set name [join_group_of $inst]
      if {$name eq "" || ![dict exists $groups $name]} continue
      [dict get $groups $name] addInst $inst
      incr joined
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          lappend next [$driver getInst]
        }
      }
    }
    set pending [lsort -unique $next]
  }
  set moved 0
  foreach inst [$block getInsts] {
    incr moved [clamp_into_fence $inst]
  }
  puts "Moved $moved fence members back inside their fences"
  return $joined
}

# LEAVES BY REGION
# A leaf buffer whose sinks lie in two regions is copied, and each copy
# drives the sinks of one region from the same input, so that no leaf spans
# a macro or a fence edge. A copy goes to the middle of its sinks and joins
# their group.
proc sink_region {inst} {
  set name [load_group $inst]
  return [expr {$name eq "" ? "free" : $name}]
}

proc split_leaves {block} {
  set groups [dict create]
  foreach group [$block getGroups] {
    dict set groups [$group getName] $group
  }
  set copies 0
  set leaves 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[[$input getNet] getSigType] ne "CLOCK" && [[$output getNet] getSigType] ne "CLOCK"} continue
    set by_region [dict create]
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set sink [$load getInst]
      if {![[$sink getMaster] isSequential] && ![[$sink getMaster] isBlock]
          && ![string match ICG* [[$sink getMaster] getName]]} {
        set by_region [dict create]
        break
      }
      dict lappend by_region [sink_region $sink] $load
    }
    if {[dict size $by_region] < 2} continue
    incr leaves
    set largest ""
    dict for {region loads} $by_region {
      if {$largest eq "" || [llength $loads] > [llength [dict get $by_region $largest]]} {
        set largest $region
      }
    }
    dict for {region loads} $by_region {
      if {$region eq $largest} continue
      set name [$inst getName]_$region
      set copy [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm A] connect [$input getNet]
      [$copy findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        $load disconnect
        $load connect $net
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $copy setPlacementStatus PLACED
      if {[dict exists $groups $region]} {
        [dict get $groups $region] addInst $copy
      }
      incr copies
    }
  }
  return [list $leaves $copies]
}

# LONG LEAVES
# A leaf whose flops spread further than the limit, as a sum of the sides of
# their box, is split in two along the longer side at the median flop: the
# leaf buffer moves to the middle of one half, and a copy on the same input
# drives the other half from its middle. On the sign-off run of 78f1fc9 the
# leaf of the g_lane[0] result registers, a BUFx8 driving 21 flops across
# 92 by 15 um, gave 79.0 ps of clock-pin slew at TT against the limit of 60.
# Leaves that drive a macro or a clock gate are left alone, since the tree
# stage sets the SRAM clock taps ahead of their registers on purpose.
proc split_long_leaves {block limit min_sinks} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit * $dbu)}]
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    set loads {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set sink [$load getInst]
      if {![[$sink getMaster] isSequential] || [[$sink getMaster] isBlock]
          || [string match ICG* [[$sink getMaster] getName]]} {
        set loads {}
        break
      }
      lassign [$sink getLocation] x y
      lappend loads [list $x $y $load]
    }
    if {[llength $loads] < $min_sinks} continue
    set xs [lmap item $loads {lindex $item 0}]
    set ys [lmap item $loads {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit} continue
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]
    set name [$inst getName]_far
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $net
    foreach item $far {
      set load [lindex $item 2]
      $load disconnect
      $load connect $net
    }
    foreach {buffer group} [list $inst $near $copy $far] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    set fence [[[lindex $far 0 2] getInst] getGroup]
    if {$fence ne "NULL"} {
      $fence addInst $copy
    }
    puts [format "Long leaf %s: %d flops over %.1f by %.1f um, %d moved to %s" [$inst getName] \
        [llength $loads] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $far] $name]
    incr split
  }
  return $split
}

# PORT BUFFERS
# A port buffer joins the fence that reaches within a few microns of its
# pin, so the L2 buffers stay beside their pins on the west edge instead of
# being pushed out of the north-west fence.
proc join_port_buffers {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set joined 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$port getFirstPinLocation] found pin_x pin_y
    if {!$found} continue
    set fence NULL
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      set dx [expr {max([$box xMin] - $pin_x, $pin_x - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - $pin_y, $pin_y - [$box yMax], 0)}]
      if {$dx + $dy <= $reach} {
        set fence [lindex [$region getGroups] 0]
        break
      }
    }
    if {$fence eq "NULL"} continue
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
        $fence addInst $inst
        incr joined
      }
    }
  }
  return $joined
}

# FENCES RELEASED
# Removes every fence but the one named, with its group, so that later
# legalization may move a cell across the old fence edges.
proc release_fences {block keep} {
  foreach region [$block getRegions] {
    if {[$region getName] eq $keep} continue
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
