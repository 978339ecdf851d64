# Reads a repaired global-route database (DB) with its guides, reports the
# router's congestion, then marks every net of a cell that the reference
# database (REF) lacks for rerouting, reroutes those nets with congestion
# iterations and writes the result to OUT.odb.
source flow/setup.tcl
set ref_db [odb::dbDatabase_create]
odb::read_db $ref_db $::env(REF)
set old {}
foreach inst [[[$ref_db getChip] getBlock] getInsts] { dict set old [$inst getName] 1 }
read_db $::env(DB)
read_timing_views {SS FF}
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_thread_count $::env(NUM_CORES)
global_route_layers
estimate_parasitics -global_routing
puts "== guides as read"
global_route -start_incremental -congestion_iterations 0 -allow_congestion
global_route -end_incremental -congestion_iterations 0 -allow_congestion -verbose
set block [ord::get_db_block]
set new_pins {}
set dirty {}
foreach inst [$block getInsts] {
  if {[dict exists $old [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend new_pins $iterm $net
    dict set dirty [$net getName] 1
  }
}
puts "== nets of new cells: [dict size $dirty]"
global_route -start_incremental -congestion_iterations 30 -allow_congestion
foreach {iterm net} $new_pins {
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_iterations 30 -allow_congestion -verbose
write_db $::env(OUT).odb
