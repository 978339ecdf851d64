include = "signoff/depth_convert.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
