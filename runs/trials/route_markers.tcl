# Detailed routing of a global-route database for a few iterations only,
# with the marker report written after each, to see where markers gather.
# Inputs: GR_DB (the global-route stage's database), OUT, ITERATIONS.
source flow/setup.tcl
read_db $::env(GR_DB)
set_thread_count $threads
filler_placement $fill_cells
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(OUT)/drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(ITERATIONS) -verbose 1
