# Detailed route of the ECO stage's repaired database (eco/*.repaired.odb,
# wires of the changed nets removed) for a few iterations, with the marker
# report written after each, to see where the ECO route's markers gather.
# Inputs: REPAIRED_DB, OUT, ITERATIONS.
source flow/setup.tcl
read_db $::env(REPAIRED_DB)
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(OUT)/drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(ITERATIONS) -verbose 1
