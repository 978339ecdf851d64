# For each net on the pins listed in PINS (one pin name a line, as in a
# slew report), its fanout, half-perimeter, pin box and driver with its
# place, into OUT: the table behind the zone counts of the record Nets
# between the zones. Run from the project's root with the flow's
# environment.
read_db $::env(DB)
set f [open $::env(PINS)]
set pins [split [string trim [read $f]] \n]
close $f
set seen [dict create]
set out [open $::env(OUT) w]
foreach p $pins {
  set pin [get_pins $p]
  if {$pin eq ""} { error "no pin $p" }
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set dbnet [sta::sta_to_db_net $net]
  set drv ""
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9; set n 0
  foreach it [$dbnet getITerms] {
    set inst [$it getInst]
    lassign [$it getAvgXY] ok x y
    if {!$ok} { set b [$inst getBBox]; set x [$b xMin]; set y [$b yMin] }
    set x [expr {$x/1000.0}]; set y [expr {$y/1000.0}]
    set x0 [expr {min($x0,$x)}]; set y0 [expr {min($y0,$y)}]; set x1 [expr {max($x1,$x)}]; set y1 [expr {max($y1,$y)}]
    incr n
    if {[$it isOutputSignal]} { set drv "[$inst getName] [[$inst getMaster] getName] [format %.1f,%.1f $x $y]" }
  }
  puts $out [format "%-14s fan %3d hpwl %6.1f box %6.1f %6.1f %6.1f %6.1f drv %s" $name [expr {$n-1}] [expr {$x1-$x0+$y1-$y0}] $x0 $y0 $x1 $y1 $drv]
}
close $out
