source flow/setup.tcl

set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set failures {}

# MACROS
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set inst } else { continue }
}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend failures "macro $name is [$macro getPlacementStatus]"
  }
  if {[$macro getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$macro getOrient], not N or FN"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
      || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name leaves the die"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] \
        && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] layout checks failed on $database"
}
puts "PASS layout checks on $database"
