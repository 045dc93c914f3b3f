# Tile sign-off configuration
include = "signoff/npu_tile.limits.toml"
design = "designs/npu_tile.json"
patience = 6

# Macro models
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/models/fakeram7_64x28.v"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and test_mode at 0"

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/npu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/npu_tile.sdc", "constraints/npu_tile_shift.sdc"]

# Partition abstract from its placed stage
[[macro]]
name = "pe_cluster"
lef = "build/pe_cluster/results/asap7/pe_cluster/base/pe_cluster.lef"
