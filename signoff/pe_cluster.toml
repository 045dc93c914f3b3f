# Partition sign-off configuration
include = "signoff/pe_cluster.limits.toml"
design = "designs/pe_cluster.json"
patience = 4

# Flow results
[files]
synth = "build/pe_cluster/results/asap7/pe_cluster/base/1_2_yosys.v"
odb = "build/pe_cluster/results/asap7/pe_cluster/base/6_final.odb"
gds = "build/pe_cluster/results/asap7/pe_cluster/base/6_final.gds"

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
sdc = ["constraints/func.sdc", "constraints/pe_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/pe_cluster.sdc", "constraints/pe_cluster_shift.sdc"]

# Port budgets, derived in the constraints document
[[timing.port]]
name = "xb_*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "col_*"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
