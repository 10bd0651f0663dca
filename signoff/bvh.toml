include = "signoff/bvh.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/synth.v"
odb = "build/final/bvh_emitter.odb"
gds = "build/final/bvh_emitter.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bvh.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvh.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

# POWER
[power]
workload = "test=workload"
