include = "signoff/machias.limits.toml"
design = "designs/machias.json"
patience = 3

[vars]
abstract = "build/machias/views/lookup_engine.lef"
views = "build/lookup_engine/views"

[files]
synth = "build/machias/synth/machias.v"
def = "build/machias/6_final.def"
gds = "build/machias/6_final.gds"

# Bumps repeat every 50 um for each supply (Machias-EXP specification, Power grid
# and IR drop), each taken as one feed point on the nearest M9 strap of its net.
[power]
sources.VDD = [
    ["M9", 24.3, 25.0], ["M9", 24.3, 75.0], ["M9", 24.3, 125.0], ["M9", 24.3, 175.0], ["M9", 24.3, 225.0], ["M9", 24.3, 275.0], ["M9", 24.3, 325.0],
    ["M9", 72.9, 25.0], ["M9", 72.9, 75.0], ["M9", 72.9, 125.0], ["M9", 72.9, 175.0], ["M9", 72.9, 225.0], ["M9", 72.9, 275.0], ["M9", 72.9, 325.0],
    ["M9", 126.9, 25.0], ["M9", 126.9, 75.0], ["M9", 126.9, 125.0], ["M9", 126.9, 175.0], ["M9", 126.9, 225.0], ["M9", 126.9, 275.0], ["M9", 126.9, 325.0],
    ["M9", 175.5, 25.0], ["M9", 175.5, 75.0], ["M9", 175.5, 125.0], ["M9", 175.5, 175.0], ["M9", 175.5, 225.0], ["M9", 175.5, 275.0], ["M9", 175.5, 325.0],
    ["M9", 224.1, 25.0], ["M9", 224.1, 75.0], ["M9", 224.1, 125.0], ["M9", 224.1, 175.0], ["M9", 224.1, 225.0], ["M9", 224.1, 275.0], ["M9", 224.1, 325.0],
    ["M9", 272.7, 25.0], ["M9", 272.7, 75.0], ["M9", 272.7, 125.0], ["M9", 272.7, 175.0], ["M9", 272.7, 225.0], ["M9", 272.7, 275.0], ["M9", 272.7, 325.0],
    ["M9", 326.7, 25.0], ["M9", 326.7, 75.0], ["M9", 326.7, 125.0], ["M9", 326.7, 175.0], ["M9", 326.7, 225.0], ["M9", 326.7, 275.0], ["M9", 326.7, 325.0],
    ["M9", 375.3, 25.0], ["M9", 375.3, 75.0], ["M9", 375.3, 125.0], ["M9", 375.3, 175.0], ["M9", 375.3, 225.0], ["M9", 375.3, 275.0], ["M9", 375.3, 325.0],
    ["M9", 423.9, 25.0], ["M9", 423.9, 75.0], ["M9", 423.9, 125.0], ["M9", 423.9, 175.0], ["M9", 423.9, 225.0], ["M9", 423.9, 275.0], ["M9", 423.9, 325.0],
    ["M9", 472.5, 25.0], ["M9", 472.5, 75.0], ["M9", 472.5, 125.0], ["M9", 472.5, 175.0], ["M9", 472.5, 225.0], ["M9", 472.5, 275.0], ["M9", 472.5, 325.0],
    ["M9", 526.5, 25.0], ["M9", 526.5, 75.0], ["M9", 526.5, 125.0], ["M9", 526.5, 175.0], ["M9", 526.5, 225.0], ["M9", 526.5, 275.0], ["M9", 526.5, 325.0],
    ["M9", 575.1, 25.0], ["M9", 575.1, 75.0], ["M9", 575.1, 125.0], ["M9", 575.1, 175.0], ["M9", 575.1, 225.0], ["M9", 575.1, 275.0], ["M9", 575.1, 325.0],
    ["M9", 623.7, 25.0], ["M9", 623.7, 75.0], ["M9", 623.7, 125.0], ["M9", 623.7, 175.0], ["M9", 623.7, 225.0], ["M9", 623.7, 275.0], ["M9", 623.7, 325.0],
]
sources.VSS = [
    ["M9", 27.0, 25.0], ["M9", 27.0, 75.0], ["M9", 27.0, 125.0], ["M9", 27.0, 175.0], ["M9", 27.0, 225.0], ["M9", 27.0, 275.0], ["M9", 27.0, 325.0],
    ["M9", 75.6, 25.0], ["M9", 75.6, 75.0], ["M9", 75.6, 125.0], ["M9", 75.6, 175.0], ["M9", 75.6, 225.0], ["M9", 75.6, 275.0], ["M9", 75.6, 325.0],
    ["M9", 124.2, 25.0], ["M9", 124.2, 75.0], ["M9", 124.2, 125.0], ["M9", 124.2, 175.0], ["M9", 124.2, 225.0], ["M9", 124.2, 275.0], ["M9", 124.2, 325.0],
    ["M9", 172.8, 25.0], ["M9", 172.8, 75.0], ["M9", 172.8, 125.0], ["M9", 172.8, 175.0], ["M9", 172.8, 225.0], ["M9", 172.8, 275.0], ["M9", 172.8, 325.0],
    ["M9", 226.8, 25.0], ["M9", 226.8, 75.0], ["M9", 226.8, 125.0], ["M9", 226.8, 175.0], ["M9", 226.8, 225.0], ["M9", 226.8, 275.0], ["M9", 226.8, 325.0],
    ["M9", 275.4, 25.0], ["M9", 275.4, 75.0], ["M9", 275.4, 125.0], ["M9", 275.4, 175.0], ["M9", 275.4, 225.0], ["M9", 275.4, 275.0], ["M9", 275.4, 325.0],
    ["M9", 324.0, 25.0], ["M9", 324.0, 75.0], ["M9", 324.0, 125.0], ["M9", 324.0, 175.0], ["M9", 324.0, 225.0], ["M9", 324.0, 275.0], ["M9", 324.0, 325.0],
    ["M9", 372.6, 25.0], ["M9", 372.6, 75.0], ["M9", 372.6, 125.0], ["M9", 372.6, 175.0], ["M9", 372.6, 225.0], ["M9", 372.6, 275.0], ["M9", 372.6, 325.0],
    ["M9", 426.6, 25.0], ["M9", 426.6, 75.0], ["M9", 426.6, 125.0], ["M9", 426.6, 175.0], ["M9", 426.6, 225.0], ["M9", 426.6, 275.0], ["M9", 426.6, 325.0],
    ["M9", 475.2, 25.0], ["M9", 475.2, 75.0], ["M9", 475.2, 125.0], ["M9", 475.2, 175.0], ["M9", 475.2, 225.0], ["M9", 475.2, 275.0], ["M9", 475.2, 325.0],
    ["M9", 523.8, 25.0], ["M9", 523.8, 75.0], ["M9", 523.8, 125.0], ["M9", 523.8, 175.0], ["M9", 523.8, 225.0], ["M9", 523.8, 275.0], ["M9", 523.8, 325.0],
    ["M9", 572.4, 25.0], ["M9", 572.4, 75.0], ["M9", 572.4, 125.0], ["M9", 572.4, 175.0], ["M9", 572.4, 225.0], ["M9", 572.4, 275.0], ["M9", 572.4, 325.0],
    ["M9", 626.4, 25.0], ["M9", 626.4, 75.0], ["M9", 626.4, 125.0], ["M9", 626.4, 175.0], ["M9", 626.4, 225.0], ["M9", 626.4, 275.0], ["M9", 626.4, 325.0],
]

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

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring_node.out_valid"]
modes = ["func"]
reason = "the raw ring reset clears the top node's output valid at the first ring_clk edge of a reset, as the interface manual's Reset of one domain alone asks; at release the synchronized reset still holds it low for two edges, so the raw release never reaches its D"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_engine*.rst_n", "u_engine*.ring_rst_n"]
modes = ["func"]
reason = "each engine takes both raw resets at its pins and synchronizes them in its own ring node, and rst_n also gates its pipe ready, which the engine's own sign-off run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both raw resets are synchronized in the top's reset block and ring node, and into ring_clk for the ring's output register, before any register uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.answer_toggle", "u_ring_node.request_toggle"]
reason = "the toggles of the top ring node's handshake, each into a two-stage synchronizer of the far clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.answer_data"]
to = ["u_ring_node.out_data"]
reason = "the answer is held in the clk domain from its toggle until the next request, and the ring side loads it only after the synchronized answer toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
reason = "the request is held in the ring_clk domain while the node is busy, and the clk side reads it only after the synchronized request toggle"
