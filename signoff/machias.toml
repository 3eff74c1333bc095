include = "signoff/machias_common.toml"
design = "designs/machias.json"

[files]
synth = "build/machias/synth/machias.v"
def = "build/machias/6_final.def"
gds = "build/machias/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/memory_upsets.sv", "sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/memory_upsets.sv", "sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/memory_upsets.sv", "sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/memory_upsets.sv", "sim/macros/fakeram7_256x32.v"]
