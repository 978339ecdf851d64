# Runs at a39c577 (flow/drive.tcl is in runs/trials/drive_passes.diff).
# Register drive and drive pass of flow/drive.tcl on an SS extraction, wires
# as they are: counts before, after the register drive and after each drive
# round. The final database has no fences, so the channel spans are given.
# DB=<final odb> SPEF=<SS spef> openroad -no_init -exit runs/trials/drive_on_extraction.tcl
source runs/trials/ss_extraction_session.tcl
source flow/drive.tcl
set block [ord::get_db_block]
proc channel_spans {block} {
  set d [$block getDbUnitsPerMicron]
  return [list [list [expr {round(19.88*$d)}] [expr {round(37.88*$d)}] [expr {round(86.16*$d)}]] [list [expr {round(73.32*$d)}] [expr {round(91.32*$d)}] [expr {round(86.16*$d)}]]]
}
puts [format "base: slew %d cap %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "rule: [size_far_registers $block {30 SDFHx2_ASAP7_75t_L 50 SDFHx3_ASAP7_75t_L}]"
puts [format "after registers: slew %d cap %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set changes [drive_pass /tmp/drive_viol.rpt]
puts "drive pass: [llength $changes] cells"
puts [format "after drive pass: slew %d cap %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set changes2 [drive_pass /tmp/drive_viol2.rpt]
puts "drive pass 2: [llength $changes2] cells"
puts [format "after drive pass 2: slew %d cap %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach c [lrange $changes 0 15] { puts $c }
report_tns -digits 1
report_wns -digits 1
