# Failing scan flops given SDFHx2, x3 and x4 in turn on an SS extraction,
# wires as they are. DB=<final odb> SPEF=<SS spef> openroad -no_init -exit
# runs/trials/flop_twins_on_extraction.tcl (from the checkout, flow env set)
source runs/trials/ss_extraction_session.tcl
proc counts {tag} {
  puts [format "%s: slew %d cap %d" $tag [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
counts base
# flops whose QN pin or QN loads violate
set flops {}
foreach cell [get_cells -hierarchical -filter "ref_name == SDFHx1_ASAP7_75t_L"] {
  set qn [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $qn]
  if {$net eq ""} continue
  set bad 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin slew_max] > 320} { set bad 1; break }
  }
  if {$bad} { lappend flops $cell }
}
puts "violating flop nets [llength $flops]"
foreach size {2 3 4} {
  foreach inst $flops {
    replace_cell $inst SDFHx${size}_ASAP7_75t_L
  }
  counts "all x$size"
}
