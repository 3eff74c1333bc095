include = "signoff/machias_common.toml"
name = "machias-eco1"
design = "designs/machias_eco1.json"

[files]
synth = "build/eco1/synth/machias.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"

# the memory models of the patched sources, which take the bench's upsets
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/sim/memory_upsets.sv", "build/eco1/src/sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/sim/memory_upsets.sv", "build/eco1/src/sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco1/src/sim/memory_upsets.sv", "build/eco1/src/sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/sim/memory_upsets.sv", "build/eco1/src/sim/macros/fakeram7_256x32.v"]
