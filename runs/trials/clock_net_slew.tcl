# Every clock net of a routed database: the worst slew at its loads on the
# extraction at SS, the distance from its driver to its farthest load, and
# the number of loads.
# DB: routed database; SPEF: its extraction; OUT: one line per net
# (slew ps, distance um, loads, net, load with the worst slew).
source flow/setup.tcl
read_db $::env(DB)
read_timing_views {SS}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  set farthest 0
  set worst_slew 0
  set worst ""
  set loads 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    incr loads
    lassign [$load getAvgXY] found x y
    set farthest [expr {max($farthest, double(abs($x - $dx) + abs($y - $dy)) / $dbu)}]
    set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst [[$load getInst] getName]
    }
  }
  puts $out [format "%7.1f %6.1f %4d %s %s" $worst_slew $farthest $loads [$net getName] $worst]
}
close $out
