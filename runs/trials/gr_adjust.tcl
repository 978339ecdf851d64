# Global route of a global-route database again with other adjustments.
# Inputs: GR_DB, OUT, ADJ (list of layer adjustment pairs), REGIONS (list of
# {lx ly ux uy layer adj}).
source flow/setup.tcl
read_db $::env(GR_DB)
read_timing_views SS
set ::clock_tree_built 1
read_sdc constraints/depth_convert_func.sdc
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adj} $::env(ADJ) {
  set_global_routing_layer_adjustment $layers $adj
}
if {[info exists ::env(REGIONS)]} {
  foreach r $::env(REGIONS) {
    lassign $r lx ly ux uy layer adj
    set_global_routing_region_adjustment [list $lx $ly $ux $uy] -layer $layer -adjustment $adj
  }
}
global_route -congestion_iterations 100 -congestion_report_iter_step 10 -verbose \
    -congestion_report_file $::env(OUT)/congestion.rpt
write_db $::env(OUT)/gr.odb
