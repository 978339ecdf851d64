include = "signoff/depth_convert.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/depth_convert.v"
odb = "$flow/final/depth_convert.odb"
gds = "$flow/final/depth_convert.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/depth_convert_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/depth_convert_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register port answers every access with OKAY"

[[allow]]
what = "unread_input"
names = ["barrier_desc_data[6]", "barrier_desc_data[7]",
         "barrier_desc_data[44]", "barrier_desc_data[45]", "barrier_desc_data[46]",
         "barrier_desc_data[47]", "barrier_desc_data[48]", "barrier_desc_data[49]",
         "barrier_desc_data[50]", "barrier_desc_data[51]", "barrier_desc_data[52]",
         "barrier_desc_data[53]", "barrier_desc_data[54]", "barrier_desc_data[55]",
         "barrier_desc_data[56]", "barrier_desc_data[57]", "barrier_desc_data[58]",
         "barrier_desc_data[59]", "barrier_desc_data[60]", "barrier_desc_data[61]",
         "barrier_desc_data[62]", "barrier_desc_data[63]"]
reason = "reserved descriptor fields, written as zero and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# POWER
[power]
workload = "test=workload,seed=10"

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "core_width_um"
min = 253.04
max = 253.05

[[goal]]
figure = "core_height_um"
min = 168.74
max = 168.76

[[goal]]
figure = "die_width_um"
min = 257.36
max = 257.37

[[goal]]
figure = "die_height_um"
min = 173.06
max = 173.08
