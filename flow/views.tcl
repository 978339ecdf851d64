source flow/setup.tcl

# One corner a session. With both corners loaded, write_timing_model gives
# the fast view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
if {$corner ni {SS FF}} {
  error "VIEW_CORNER is '$corner', expected SS or FF"
}
set out $flow_dir/views
file mkdir $out
read_db $flow_dir/final/$design.odb
read_timing_views $corner
set_thread_count $threads

# PARASITICS
# VIEW_ESTIMATED_SPEF=1 is for development on an unrouted database only. It
# writes placement estimates where the extracted SPEF belongs, and never
# over an existing file.
set spef $flow_dir/final/$design.$corner.spef
if {[info exists ::env(VIEW_ESTIMATED_SPEF)] && $::env(VIEW_ESTIMATED_SPEF) eq "1"} {
  if {[file exists $spef]} {
    error "$spef exists, and estimates are never written over it"
  }
  read_parasitic_estimates
  estimate_parasitics -placement -spef_file $spef
}
if {![file exists $spef]} {
  error "no SPEF for corner $corner at $spef"
}
read_spef $spef

# CONSTRAINTS
# The model is written from the functional SDC without set_driving_cell,
# because write_timing_model adds the clock port's driver to every arc and
# the top level times its own drivers. The driver lines are applied again
# before write_sdc.
set sdc_file constraints/${design}_func.sdc
set source [open $sdc_file]
set kept {}
set drivers {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "$sdc_file: set_driving_cell continues on the next line, which the filter can't follow"
    }
    lappend drivers $line
  } else {
    lappend kept $line
  }
}
close $source
if {![llength $drivers]} {
  error "$sdc_file: no set_driving_cell found, so the filter no longer matches the SDC"
}
file mkdir $flow_dir/view_inputs
set model_sdc $flow_dir/view_inputs/${design}_func.$corner.sdc
set copy [open $model_sdc w]
puts $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

# TIMING MODEL
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    $out/$design.$corner.lib

if {$corner ne "SS"} {
  exit
}

# ABSTRACT, NETLIST AND SDC
# Every layer that holds a shape is obstructed whole. M1 to M7 carry dense
# signal and clock wiring, and a top-level route threaded through the gaps of
# an exact abstract could not be checked against wires that it doesn't see.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out/$design.v

foreach line $drivers {
  eval $line
}
write_sdc -no_timestamp -digits 3 $out/${design}_func.sdc
