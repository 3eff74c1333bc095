include = "signoff/machias.limits.toml"
design = "designs/machias.json"
patience = 3

[files]
synth = "build/machias/synth/machias.v"
def = "build/machias/6_final.def"
gds = "build/machias/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/machias_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/machias_shift.sdc"]

[[macro]]
name = "lookup_engine"
lef = "build/lookup_engine/abstract/lookup_engine.lef"
gds = "build/lookup_engine/6_final.gds"
lib = { slow = "build/lookup_engine/views/lookup_engine_ss.lib", typical = "build/lookup_engine/views/lookup_engine_tt.lib", fast = "build/lookup_engine/views/lookup_engine_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and its three chains are stitched after global placement"
