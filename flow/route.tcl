source flow/setup.tcl

set out $flow_dir/route
set reports $out/reports
file mkdir $reports
read_db $flow_dir/groute/$design.odb
set_thread_count $threads

# FILL
# Every row is filled before detailed routing, so the router sees the fill
# cells and no wire has to move for them (fill list in setup.tcl).
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
# The ECO stage keeps these wires (unless run with ECO_REROUTE=1), so a
# marker left here reaches the final layout, and sign-off's routing check
# fails on it. The detailed route stops after 20 iterations: on the sign-off
# run of 0417760 it stood at 40 markers after 20 iterations and at 30 to 45
# after each of the next 40, some of which ran on one thread for up to 32
# minutes (more than 3 h 27 min in all, and still not finished). On the run
# of e960847 it ended at zero markers after 12 iterations.
detailed_route \
    -droute_end_iter 20 \
    -output_drc $reports/drc.rpt \
    -save_guide_updates \
    -verbose 1
write_db $out/$design.odb
