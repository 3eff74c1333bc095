include = "signoff/machias.limits.toml"
design = "designs/machias.json"
patience = 3

[vars]
abstract = "build/lookup_engine/abstract/lookup_engine.lef"
views = "build/lookup_engine/views"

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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "lookup_engine"
lef = "$abstract"
gds = "build/lookup_engine/6_final.gds"
lib = { slow = "$views/lookup_engine_ss.lib", typical = "$views/lookup_engine_tt.lib", fast = "$views/lookup_engine_ff.lib" }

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
