include = "signoff/attribute_cache.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/attribute_cache/1_synth.v"
odb = "build/attribute_cache/final.odb"
gds = "build/attribute_cache/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "attribute_slice"
lef = "build/attribute_slice/attribute_slice.lef"
gds = "build/attribute_slice/final.gds"
lib = { slow = "build/attribute_slice/attribute_slice_SS.lib", typical = "build/attribute_slice/attribute_slice_TT.lib", fast = "build/attribute_slice/attribute_slice_FF.lib" }
