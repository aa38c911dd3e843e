include = "signoff/dcc_slice.limits.toml"
design = "designs/dcc_slice.json"

[files]
synth = "build/dcc_slice/synth.v"
odb = "build/dcc_slice/final.odb"
gds = "build/dcc_slice/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dcc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_slice_shift.sdc"]

# Slice port budgets: the top's 400 and 500 ps plus its port buffer and column wire
[[timing.port]]
name = "fab_*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mem_*"
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Slice-to-top, test and scan ports, registered on both sides, leave 300 ps to the slice
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the registers for scan registers and stitches eight chains after global placement"
