source flow/setup.tcl

# One corner a session. With both corners loaded, write_timing_model gives
# the fast view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
if {$corner ni {SS FF}} {
  error "VIEW_CORNER is '$corner', expected SS or FF"
}
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift}} {
  error "VIEW_MODE is '$mode', expected func or shift"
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
set ::clock_tree_built 1

# SHIFT SDC
# The port budgets name the register nearest the mean clock arrival, so the
# written SDC carries the reference pins that this corner's tree gives.
if {$mode eq "shift"} {
  read_sdc constraints/${design}_shift.sdc
  write_sdc -no_timestamp -digits 3 $out/${design}_shift.sdc
  exit
}

# MODEL CONSTRAINTS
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
set model_sdc $flow_dir/view_inputs/${design}_func.$corner.sdc
file mkdir [file dirname $model_sdc]
set copy [open $model_sdc w]
puts $copy [join $kept \n]
close $copy

read_sdc $model_sdc
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

# TIMING MODEL
# The SRAM macros have a typical view only, and the library says so in its
# header.
set library $out/$design.$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $library.raw
set estimate "Estimate: SRAM timing inside the block rests on the typical-only fakeram_256x128 and fakeram_256x64 models at every corner. Written without port drivers or derates."
set file [open $library.raw]
set text [read $file]
close $file
if {![regsub {\n  comment\s*: "[^"]*";} $text "\n  comment : \"$estimate\";" text]} {
  error "$library.raw: no library comment to mark as an estimate"
}
set file [open $library w]
puts -nonewline $file $text
close $file
file delete $library.raw

if {$corner ne "SS"} {
  exit
}

# ABSTRACT
# M1 to M7 hold dense signal and clock wiring, and M8 the block's own supply
# straps, so each is obstructed whole. A top-level route threaded through the
# gaps of an exact abstract could not be checked against wires it doesn't see.
# M9 keeps only the supply pins, so that the top's M9 can land on them, and
# the implant layers that the writer also lists are dropped.
set obstructed {M1 M2 M3 M4 M5 M6 M7 M8}
write_abstract_lef -bloat_occupied_layers $out/$design.lef.raw
set file [open $out/$design.lef.raw]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set keep_layer 1
foreach line $lines {
  regexp {^\s*(\S*)} $line -> word
  if {$in_obstruction} {
    if {$word eq "END"} {
      set in_obstruction 0
    } elseif {$word eq "LAYER"} {
      set keep_layer [expr {[lindex $line 1] in $obstructed}]
      set found([lindex $line 1]) 1
    }
    if {!$keep_layer && $word in {LAYER RECT POLYGON}} {
      continue
    }
  } elseif {$word eq "OBS"} {
    set in_obstruction 1
  }
  lappend kept $line
}
foreach layer $obstructed {
  if {![info exists found($layer)]} {
    error "$out/$design.lef.raw: no obstruction on $layer"
  }
}
set file [open $out/$design.lef w]
puts -nonewline $file [join $kept \n]
close $file
file delete $out/$design.lef.raw

# NETLISTS
# One netlist has every cell, the other leaves out taps, fill and decap,
# which have no signal pin.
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
write_verilog $out/$design.physical.v

# FUNCTIONAL SDC
foreach line $drivers {
  eval $line
}
write_sdc -no_timestamp -digits 3 $out/${design}_func.sdc

# VIEW NOTES
set file [open $out/README w]
puts $file "Hand-off views of $design, written from the final database.

Both Liberty views rest on the typical-only SRAM models (fakeram_256x128,
fakeram_256x64) at every corner, so their figures are estimates. The GDS
holds the SRAMs as empty cells.

$design.gds          final layout with fill
$design.lef          abstract: pins, M1 to M8 obstructed, supply pins on M9
$design.SS.lib       timing model at SS, no port drivers, no derates
$design.FF.lib       timing model at FF, no port drivers, no derates
$design.v            netlist without taps, fill and decap
$design.physical.v   netlist with every cell
$design.*.spef       extracted parasitics at SS, TT and FF
${design}_func.sdc     functional constraints
${design}_shift.sdc    scan shift constraints"
close $file
