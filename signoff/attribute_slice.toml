include = "signoff/attribute_slice.limits.toml"
design = "designs/attribute_slice.json"
patience = 2

[files]
synth = "build/attribute_slice/1_synth.v"
odb = "build/attribute_slice/final.odb"
gds = "build/attribute_slice/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
