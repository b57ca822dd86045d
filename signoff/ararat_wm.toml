include = "signoff/ararat_wm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ararat_wm.v"
def = "build/flow/final/ararat_wm.def"
gds = "build/flow/final/ararat_wm.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
