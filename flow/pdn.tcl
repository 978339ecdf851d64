source flow/setup.tcl

set out $flow_dir/pdn
file mkdir $out
read_db $flow_dir/floorplan/$design.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, then a mesh that alternates direction up to M9. The
# block supply pins are the M9 straps, and M8 and M9 carry nothing else.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, and the deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Denser V8 arrays break the GDS wire checks.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro, and the core M5
# straps cross them.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SIGNAL BLOCKAGE OVER THE MACROS
# Over a macro only M5 to M7 are free of its obstruction, and there no
# buffer can be placed. Blocking them keeps every signal wire north of the
# row or in a channel, where repair sees it and can buffer it. The
# blockage follows the grid, which would otherwise leave out its straps
# over the macros.
# Macros stacked in one column share one box, so that the gap between P1
# and P0 is closed as well.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box xMin]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] left bottom right top
    dict set columns $key [list $left [expr {min($bottom, [$box yMin])}] $right [expr {max($top, [$box yMax])}]]
  } else {
    dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {key box} $columns {
  foreach layer {M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }
}

write_db $out/$design.odb
