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
