include = "signoff/dcc.limits.toml"
design = "designs/dcc.json"
patience = 4

[files]
synth = "build/dcc/synth.v"
odb = "build/dcc/final.odb"
gds = "build/dcc/final.gds"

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
