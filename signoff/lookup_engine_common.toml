# lookup_engine's sign-off at either speed grade: the files, port budgets, memories and
# crossings that both share. Each grade's configuration adds its limits, its design JSON and
# the period that its modes pass to the constraints.

[files]
synth = "build/lookup_engine/synth/lookup_engine.v"
def = "build/lookup_engine/6_final.def"
gds = "build/lookup_engine/6_final.gds"

# The engine alone, for what only its ports show: a gated register clocked in test mode, the
# read-back of addressed reads, whose hit bit the top reads for probes only, and the first ring
# access at the third edge after a ring reset alone.
[[extra_bench]]
top = "lookup_engine_tb"
files = ["tb/lookup_engine_tb.sv"]
plusargs = ["+test=gates", "+test=slots", "+test=ring"]

# port budgets of the specification, against the mean clock arrival
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pipe_req_valid"
input_ns = [0.0, 0.42]

[[timing.port]]
name = "pipe_req_key*"
input_ns = [0.0, 0.42]

[[timing.port]]
name = "pipe_req_tag*"
input_ns = [0.0, 0.42]

[[timing.port]]
name = "pipe_req_ready"
output_ns = [0.0, 0.42]

[[timing.port]]
name = "pipe_rsp_*"
output_ns = [0.0, 0.42]

[[timing.port]]
name = "win"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "maint_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "xing_rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "grant*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "cons*"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "lk_*"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "rb_*"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan, and the five chains are stitched by place after global placement"

[[crossing]]
scheme = "static"
from = ["ring_node"]
reason = "the ring node number is tied to a constant in the top"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring_node.out_valid", "u_ring_node.ring_low_seen"]
modes = ["func"]
reason = "the raw ring reset clears the output valid at the first ring_clk edge of a reset and, through ring_low_seen, at the next one, until the synchronized reset takes over, as the interface manual's Reset of one domain alone asks; at release the synchronized reset still holds the output valid low for two edges, so a raw release sampled late by either flop changes nothing, and every node on the ring takes the same reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the raw resets are synchronized in the ring node before any register uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_seen", "u_ring_node.request_toggle", "u_ring_node.clk_hold", "u_ring_node.ring_ack", "u_ring_node.ring_need"]
reason = "the toggles of the ring node's access handshake and the levels of its reset handshake, each into a two-stage synchronizer of the far clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.answer_data"]
to = ["u_ring_node.out_data"]
reason = "the answer is held in the clk domain from its toggle until the next request, and the ring side loads it only after the synchronized answer toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
reason = "the request is held in the ring_clk domain while the node is busy, and the clk side reads it only after the synchronized request toggle"
