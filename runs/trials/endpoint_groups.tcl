# Failing SS setup endpoints of a routed database, grouped by the top-level
# unit of the start and end points, with the worst slack and the largest
# number of cells on a group's paths.
# DB: routed database; SPEF: its extraction; OUT: one line per endpoint.
source flow/setup.tcl
read_db $::env(DB)
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
set paths [find_timing_paths -scenes SS -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
puts "failing endpoints [llength $paths]"

proc unit {name} {
  set parts [split [string map {"\\" ""} $name] .]
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return "<port>"
}

set groups [dict create]
set out [open $::env(OUT) w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set depth 0
  set previous ""
  foreach point [get_property $path points] {
    set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {$cell ne $previous} {
      incr depth
      set previous $cell
    }
  }
  set key "[unit $start] -> [unit $end]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 0]
  }
  lassign [dict get $groups $key] count worst deepest
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}]]
  puts $out [format "%8.1f %3d %s -> %s" $slack $depth $start $end]
}
close $out
dict for {key value} $groups {
  puts [format "%-40s endpoints %5d worst %8.1f ps cells %d" $key {*}$value]
}
