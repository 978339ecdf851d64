# SCAN FLOP SWAP
# ASAP7 has a scan twin only for the QN flops (SDFH has QN alone), so the
# netlist keeps DFFHQN flops and each is rebuilt here as SDFH of the same
# drive and name. The scan input stays open until the chains are stitched.
proc swap_scan_flops {block} {
  set scan_enable [$block findNet scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [$master getName] -> drive]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr count
  }
  return $count
}

# CLOCK DOMAINS
# Walks each clock port's tree through clock gates, buffers and inverters,
# and returns the scan flops it reaches.
proc clocked_flops {block port} {
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell]} {
        lappend flops $inst
      } elseif {[string match ICG* $cell]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $flops
}

# CHAIN ORDER
# Cuts the flops into equal vertical slices, one for each chain, and walks
# each slice in bands of rows, alternating direction, so that every shift
# hop stays short.
proc chain_slices {flops chains band_height} {
  set located [lmap flop $flops {
    lassign [$flop getLocation] x y
    list $x $y $flop
  }]
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set slices {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set bands {}
    foreach entry [lrange $located $first $last] {
      lassign $entry x y flop
      dict lappend bands [expr {$y / $band_height}] $entry
    }
    set order {}
    set band_index 0
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 0 [dict get $bands $band]]
      if {$band_index % 2} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap entry $row {lindex $entry 2}]
      incr band_index
    }
    lappend slices $order
  }
  return $slices
}

# CHAIN ENDS
# No chain may end on the first stage of a synchroniser, a flop whose D
# comes straight from a reset port or from a flop of the other clock. The
# last flop that is not one moves to the end of the chain.
proc first_stage {flop other_flops} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getName] in {rst_n axi_resetn}} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      return [expr {$inst in $other_flops}]
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      return 0
    }
    set net [[$inst getFirstInput] getNet]
  }
  return 0
}

proc safe_end {flops other_flops} {
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && [first_stage [lindex $flops $index] $other_flops]} {
    incr index -1
  }
  if {$index < 0} {
    error "every flop of the chain is a synchroniser first stage"
  }
  set last [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $last]]
}

# STITCHING
# Every scan output is tied low in the RTL. Its port buffer takes the last
# QN of the chain instead, and the tie cells that fed it are removed.
proc stitch_chain {block index flops} {
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set port [$block findBTerm scan_out\[$index\]]
  set driver [[lindex [lmap iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else { continue }
  }] 0] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$index\] has no port buffer"
  }
  set input [$driver getFirstInput]
  set tie_net [$input getNet]
  $input connect $previous
  remove_dead_drivers $tie_net
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $loads]} {
      return
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set input [$driver getFirstInput]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# RESTITCH BY CLOCK LEAF
# Once the tree is built, the chains are stitched again so that a shift hop
# stays inside one clock leaf. A hop between leaves sees their skew and the
# derate on both branches, and the location order of placement changed leaf
# on most hops, which hold repair then mended one buffer at a time. Leaves
# behind a clock gate go with the leaf that clocks the gate, because they
# share its path down to the gate.
proc scan_leaf_group {net cache_name} {
  upvar $cache_name cache
  set name [$net getName]
  if {[dict exists $cache $name]} {
    return [dict get $cache $name]
  }
  set group $net
  set current $net
  while {1} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set group [scan_leaf_group [[$inst findITerm CLK] getNet] cache]
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      break
    }
    set current [[$inst getFirstInput] getNet]
  }
  dict set cache $name $group
  return $group
}

proc scan_centroid {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  set count [llength $flops]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Serpentine over the leaf's bounding box. The band count that makes the
# path shortest is about sqrt(n h / 3 w) for n flops in a w by h box. Of the
# four corners it may start from, the one nearest the previous hop wins.
proc scan_leaf_order {flops from_x from_y} {
  set located [lmap flop $flops {
    lassign [$flop getLocation] x y
    list $x $y $flop
  }]
  set xs [lmap entry $located {lindex $entry 0}]
  set ys [lmap entry $located {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
  set count [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
  set band_height [expr {int(ceil(double($height) / $count))}]
  set bands {}
  foreach entry $located {
    dict lappend bands [expr {([lindex $entry 1] - $bottom) / $band_height}] $entry
  }
  set best {}
  set best_distance 1e30
  foreach upward {1 0} {
    foreach eastward {1 0} {
      set order {}
      set band_index 0
      set keys [lsort -integer [dict keys $bands]]
      if {!$upward} {
        set keys [lreverse $keys]
      }
      foreach band $keys {
        set row [lsort -integer -index 0 [dict get $bands $band]]
        if {($band_index % 2) == $eastward} {
          set row [lreverse $row]
        }
        lappend order {*}$row
        incr band_index
      }
      lassign [lindex $order 0] x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $order
      }
    }
  }
  return [scan_untangle $best]
}

# 2-opt on an open path with its first flop fixed
proc scan_hop {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_untangle {path} {
  set last [expr {[llength $path] - 1}]
  for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    for {set first 1} {$first < $last} {incr first} {
      for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
        set before [lindex $path [expr {$first - 1}]]
        set gain [expr {[scan_hop $before [lindex $path $first]] - [scan_hop $before [lindex $path $second]]}]
        if {$second < $last} {
          set after [lindex $path [expr {$second + 1}]]
          set gain [expr {$gain + [scan_hop [lindex $path $second] $after] - [scan_hop [lindex $path $first] $after]}]
        }
        if {$gain > 0} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] \
              [lreverse [lrange $path $first $second]] [lrange $path [expr {$second + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

# Groups follow a serpentine over their centroids, leaves inside a group
# follow nearest neighbour from the last flop, and flops inside a leaf follow
# scan_leaf_order. Returns flops and the leaf index of each, in chain order.
proc scan_leaf_path {groups group_band} {
  set placed {}
  foreach group $groups {
    lassign [scan_centroid [concat {*}$group]] x y
    lappend placed [list $x $y $group]
  }
  set bottom [tcl::mathfunc::min {*}[lmap entry $placed {lindex $entry 1}]]
  set bands {}
  foreach entry $placed {
    dict lappend bands [expr {int(([lindex $entry 1] - $bottom) / $group_band)}] $entry
  }

  set flops {}
  set leaf_of {}
  set leaf_index 0
  set band_index 0
  lassign [lindex $placed 0] current_x current_y
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $band]]
    if {$band_index % 2} {
      set row [lreverse $row]
    }
    incr band_index
    foreach entry $row {
      set remaining [lmap leaf [lindex $entry 2] {
        list {*}[scan_centroid $leaf] $leaf
      }]
      while {[llength $remaining]} {
        set nearest 0
        set nearest_distance 1e30
        set index 0
        foreach candidate $remaining {
          lassign $candidate x y
          set distance [expr {abs($x - $current_x) + abs($y - $current_y)}]
          if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $index
          }
          incr index
        }
        set leaf [lindex $remaining $nearest 2]
        set remaining [lreplace $remaining $nearest $nearest]
        foreach located [scan_leaf_order $leaf $current_x $current_y] {
          lassign $located current_x current_y flop
          lappend flops $flop
          lappend leaf_of $leaf_index
        }
        incr leaf_index
      }
    }
  }
  return [list $flops $leaf_of]
}

# Cuts one path into equal chains. A cut moves to the nearest leaf boundary
# when that keeps the chain within the tolerance, otherwise it splits a leaf.
proc scan_cut_path {flops leaf_of chains tolerance} {
  set total [llength $flops]
  set cuts {0}
  for {set chain 1} {$chain < $chains} {incr chain} {
    set target [expr {$chain * $total / $chains}]
    set slack [expr {max(1, int($tolerance * $total / $chains))}]
    set cut $target
    for {set offset 0} {$offset <= $slack} {incr offset} {
      set found 0
      foreach candidate [list [expr {$target - $offset}] [expr {$target + $offset}]] {
        if {$candidate > [lindex $cuts end] && $candidate < $total
            && [lindex $leaf_of $candidate] != [lindex $leaf_of [expr {$candidate - 1}]]} {
          set cut $candidate
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    lappend cuts $cut
  }
  lappend cuts $total
  set pieces {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend pieces [lrange $flops [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  }
  return $pieces
}

# The chain head is the net behind the scan_in port buffer.
proc scan_chain_head {block index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set next [[[lindex $loads 0] getInst] getFirstOutput]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return $net
    }
    set net [$next getNet]
  }
}

proc scan_out_buffer {block index} {
  set driver [[[$block findBTerm scan_out\[$index\]] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] has no port buffer"
  }
  return [$driver getInst]
}

# Removes buffers left with no load, walking back towards the source. Only
# buffers and delay cells go, never the flop or gate that starts the net.
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst getFirstInput]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc restitch_by_leaf {block {tolerance 0.01} {group_band_um 15.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set axi_flops [clocked_flops $block axi_clk]
  set core_flops [clocked_flops $block clk]
  set scan_flops [lmap inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else { continue }
  }]
  if {[llength $axi_flops] + [llength $core_flops] != [llength $scan_flops]} {
    error "Clock trace found [llength $axi_flops] + [llength $core_flops] of [llength $scan_flops] scan flops"
  }

  # LEAVES AND GROUPS
  set cache {}
  set chains {}
  foreach domain [list $axi_flops $core_flops] count {1 7} {
    set leaves {}
    foreach flop $domain {
      set net [[$flop findITerm CLK] getNet]
      dict lappend leaves [$net getName] $flop
    }
    set groups {}
    dict for {name flops} $leaves {
      set group [scan_leaf_group [$block findNet $name] cache]
      dict lappend groups [$group getName] $flops
    }
    lassign [scan_leaf_path [dict values $groups] [expr {$group_band_um * $dbu}]] flops leaf_of
    lappend chains {*}[scan_cut_path $flops $leaf_of $count $tolerance]
    puts "Leaf order: [dict size $leaves] leaves in [dict size $groups] groups for [llength $domain] flops"
  }
  set chains [lreplace $chains 0 0 [safe_end [lindex $chains 0] $core_flops]]
  for {set index 1} {$index < 8} {incr index} {
    lset chains $index [safe_end [lindex $chains $index] $axi_flops]
  }

  # OLD CONNECTIONS
  # Every scan input and every scan_out buffer input is cut first, so that
  # no old hop survives where the new order leaves a flop untouched.
  set old_nets {}
  foreach flop $scan_flops {
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
    }
  }
  set out_buffers {}
  for {set index 0} {$index < 8} {incr index} {
    set buffer [scan_out_buffer $block $index]
    set input [$buffer getFirstInput]
    if {[$input getNet] ne "NULL"} {
      lappend old_nets [[$input getNet] getName]
      $input disconnect
    }
    lappend out_buffers $buffer
  }

  # NEW CHAINS
  set heads [lmap index {0 1 2 3 4 5 6 7} { scan_chain_head $block $index }]
  foreach flops $chains head $heads buffer $out_buffers {
    set previous $head
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    [$buffer getFirstInput] connect $previous
  }
  set removed [llength [$block getInsts]]
  foreach name [lsort -unique $old_nets] {
    remove_dead_buffers [$block findNet $name]
  }
  set removed [expr {$removed - [llength [$block getInsts]]}]

  puts "Restitched chains by clock leaf, removed $removed buffers left without load"
  estimate_parasitics -placement
  return [report_scan_hops $block]
}

# HOP REPORT
# Traces every chain back from its scan output and counts the hops that
# change clock leaf. Leaf arrivals come from the timer at each leaf driver,
# so the skew count means something only once the clocks are propagated.
proc scan_chain_flops {block index} {
  set flops {}
  set net [[$block findBTerm scan_out\[$index\]] getNet]
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [lreverse $flops]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chain $index is open at net [$net getName] after [llength $flops] flops"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst getFirstInput] getNet]
    } elseif {[string match SDFH* $cell] && [[$driver getMTerm] getName] eq "QN"} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      error "chain $index reaches $cell [$inst getName] after [llength $flops] flops"
    }
  }
}

proc report_scan_hops {block {skew_limit 20.0}} {
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set arrivals {}
  set lengths {}
  set leaf_hops 0
  set skewed_hops 0
  set late_hops 0
  set worst_skew 0.0
  set wire 0.0
  set longest 0.0
  for {set index 0} {$index < 8} {incr index} {
    set flops [scan_chain_flops $block $index]
    lappend lengths [llength $flops]
    set previous ""
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      if {![dict exists $arrivals $leaf]} {
        set driver [$leaf getFirstOutput]
        set arrival ""
        if {$driver ne "NULL"} {
          set arrival [scan_arrival_ps [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        }
        dict set arrivals $leaf $arrival
      }
      lassign [$flop getLocation] x y
      if {$previous ne ""} {
        set hop [expr {double(abs($x - $previous_x) + abs($y - $previous_y)) / $dbu}]
        set wire [expr {$wire + $hop}]
        set longest [expr {max($longest, $hop)}]
      }
      if {$previous ne "" && $previous ne $leaf} {
        incr leaf_hops
        set launch [dict get $arrivals $previous]
        set capture [dict get $arrivals $leaf]
        if {$launch ne "" && $capture ne ""} {
          set skew [expr {$capture - $launch}]
          set worst_skew [expr {max($worst_skew, abs($skew))}]
          if {abs($skew) > $skew_limit} {
            incr skewed_hops
          }
          if {$skew > $skew_limit} {
            incr late_hops
          }
        }
      }
      set previous $leaf
      set previous_x $x
      set previous_y $y
    }
  }
  puts "Scan chain lengths $lengths"
  puts [format "Scan hops %d between leaves, %d over %.0f ps of leaf skew (%d capture late), largest %.1f ps" \
      $leaf_hops $skewed_hops $skew_limit $late_hops $worst_skew]
  puts [format "Scan hop length %.0f um in all, longest %.1f um" $wire $longest]
  return $lengths
}
