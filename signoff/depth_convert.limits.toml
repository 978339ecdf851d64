kind = "block"
kit = "asap7"
cells = 100000    # twice the planned 50,000: a ceiling, not the plan

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["barrier_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axi_*", "axi_resetn"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.50]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# EVERY PORT
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_expand_cycles_per_tile"
max = 8.0

[[goal]]
figure = "bench_texture_cycles_per_tile"
max = 10.0

# OUTLINE FIXED AT RTL FREEZE
# 48% at the frozen netlist gave a core of 253.044 x 168.750 um, die 257.364 x 173.070 um.
[[goal]]
figure = "die_area_um2"
min = 44541.0
max = 44543.0
