source flow/setup.tcl

set out $flow_dir/route
set reports $out/reports
file mkdir $reports
read_db $flow_dir/groute/$design.odb
set_thread_count $threads

# FILL
# Every row is filled before detailed routing, so the router sees the fill
# cells and no wire has to move for them. Gaps beside SLVT cells take SLVT
# fill, so the implant stays continuous along the rows.
set fill_cells {}
foreach flavour {L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}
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
