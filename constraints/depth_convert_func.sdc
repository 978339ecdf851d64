# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift enable is low in functional mode. This removes the scan shift paths
# and the test enable of every clock gate from the functional timing.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# L2 ports
set_input_delay {*}$core_edge -max 450 [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" l2_*]
set_output_delay {*}$core_edge -max 450 [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" l2_*]

# Barrier descriptors and completions
set_input_delay {*}$core_edge -max 400 [get_ports -filter "direction == input" barrier_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" barrier_*]
set_output_delay {*}$core_edge -max 400 [get_ports -filter "direction == output" barrier_*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" barrier_*]

# Pass-through stage
set_input_delay {*}$core_edge -max 500 [get_ports {pass_in_*}]
set_input_delay {*}$core_edge -min 0 [get_ports {pass_in_*}]
set_output_delay {*}$core_edge -max 500 [get_ports {pass_out_*}]
set_output_delay {*}$core_edge -min 0 [get_ports {pass_out_*}]

# AXI4-Lite
set_input_delay {*}$axi_edge -max 1000 [get_ports -filter "direction == input" {s_axi_* axi_resetn}]
set_input_delay {*}$axi_edge -min 0 [get_ports -filter "direction == input" {s_axi_* axi_resetn}]
set_output_delay {*}$axi_edge -max 1000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_edge -min 0 [get_ports -filter "direction == output" s_axi_*]

# Core reset and scan
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 500 [get_ports {rst_n scan_en}]
set_input_delay {*}$core_edge -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$core_edge -max 500 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 500 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$axi_edge -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$axi_edge -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[0]}]
