include = "signoff/dcc.limits.toml"
design = "designs/dcc.json"
patience = 4

# Where the slice's abstract views are read from
[vars]
slice_views = "build/dcc_slice"

[files]
synth = "build/dcc/synth.v"
odb = "build/dcc/final.odb"
gds = "build/dcc/final.gds"

# Hardened slice
[[macro]]
name = "dcc_slice"
lef = "$slice_views/dcc_slice.lef"
gds = "build/dcc_slice/final.gds"
lib = { slow = "$slice_views/dcc_slice_SS.lib", typical = "$slice_views/dcc_slice_TT.lib", fast = "$slice_views/dcc_slice_FF.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the top's registers for scan registers and stitches its four chains after global placement"

# Scan ports keep a delay in the functional mode only so that the flow repairs them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# Shift mode keeps the functional delays, with ample room at 100 MHz
[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "fab*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "mem*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
