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

# POWER
[power]
workload = "test=workload"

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
