# Trial G2e: the kept-wires ECO route of trial G2 (repaired database of
# G2), with the detailed route capped at ITER iterations; the nets named
# in its remaining markers then lose their wires and are routed again, up
# to three rounds.
source flow/setup.tcl
set out $flow_dir/eco
set reports $out/reports
read_db $out/$design.repaired.odb
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set iter $::env(ITER)
proc marker_nets {file} {
  set names {}
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      foreach src $srcs {
        if {[regexp {^net:(.*)$} $src -> name]} {
          lappend names [string map {\\ {}} $name]
        }
      }
    }
  }
  close $f
  return [lsort -unique $names]
}
proc markers {file} {
  set n 0
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[string match violation* $line]} { incr n }
  }
  close $f
  return $n
}
detailed_route -output_drc $reports/drc.r0.rpt -save_guide_updates -min_access_points 6 -droute_end_iter $iter -verbose 1
write_db $out/$design.routed.r0.odb
set last 0
for {set round 1} {$round <= 3} {incr round} {
  set prev $reports/drc.r[expr {$round - 1}].rpt
  set n [markers $prev]
  puts "G2e round $round: $n markers before"
  if {$n == 0} break
  set cleared {}
  foreach name [marker_nets $prev] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "G2e: net $name not found"; continue }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared $name
    }
  }
  puts "G2e round $round: wires removed from [llength $cleared] nets: $cleared"
  if {![llength $cleared]} break
  detailed_route -output_drc $reports/drc.r$round.rpt -save_guide_updates -min_access_points 6 -droute_end_iter $iter -verbose 1
  write_db $out/$design.routed.r$round.odb
  set last $round
}
puts "G2e: routed database of round $last, [markers $reports/drc.r$last.rpt] markers"
file copy -force $out/$design.routed.r$last.odb $out/$design.routed.odb
