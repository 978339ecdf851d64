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
detailed_route \
    -output_drc $reports/drc.rpt \
    -save_guide_updates \
    -verbose 1
write_db $out/$design.odb
