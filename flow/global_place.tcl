source flow/setup.tcl
source flow/scan.tcl
source flow/regions.tcl

set out $flow_dir/place
file mkdir $out
read_db $flow_dir/pdn/$design.odb
read_timing_views SS
read_sdc constraints/depth_convert_func.sdc
read_parasitic_estimates
set_dont_use $dont_use_cells
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every switching port gets its own buffer. The resizer skips inputs under
# case analysis, so the shift enable is buffered by hand.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer
puts "Joined [join_port_buffers $block 3.0] port buffers to the fences beside their pins"

# GLOBAL PLACEMENT
# Placement is driven by routability alone. Timing-driven mode reruns the
# resizer on the whole block at each net reweighting, about eight minutes
# a call at 100,000 cells, and the worst paths are logic depth that net
# weights do not shorten. Timing is repaired after this step instead.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_placement -density 0.60 -routability_driven

# SCAN CHAINS
# Chain 0 takes the axi_clk flops and chains 1 to 7 the clk flops, so no
# chain crosses a clock. Bands of 5 um keep every hop within a few rows.
set band_height [expr {5 * $dbu}]
set axi_flops [clocked_flops $block axi_clk]
set core_flops [clocked_flops $block clk]
set scan_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {[llength $axi_flops] + [llength $core_flops] != $scan_flops} {
  error "Clock trace found [llength $axi_flops] + [llength $core_flops] of $scan_flops scan flops"
}
stitch_chain $block 0 [safe_end [lindex [chain_slices $axi_flops 1 $band_height] 0] $core_flops]
set chain 1
foreach slice [chain_slices $core_flops 7 $band_height] {
  stitch_chain $block $chain [safe_end $slice $axi_flops]
  incr chain
}
puts "Stitched [llength $axi_flops] axi_clk flops into chain 0 and [llength $core_flops] clk flops into chains 1 to 7"

# The scan inputs drove nothing when the ports were buffered.
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  lassign [$port getFirstPinLocation] found x y
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

global_connect
write_db $out/$design.global.odb
