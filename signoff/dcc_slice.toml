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
