include = "signoff/hmb_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/hmb_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hmb_engine/base/6_final.odb"
gds = "build/flow/results/asap7/hmb_engine/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
