include = "signoff/machias_common.toml"
name = "machias-eco2"
design = "designs/machias_eco1.json"

# ECO 2 changes no RTL: the design and the reference netlist of the
# equivalence proof are ECO 1's patched sources and their synthesis.
[files]
synth = "build/eco1/synth/machias.v"
def = "build/eco2/6_final.def"
gds = "build/eco2/6_final.gds"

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

# ECO 1's layout is the start. The change turns ECO 1's 49 plain registers
# into scan flops, each in the nearest gap that fits its five more sites, and
# stitches them into the two chains of the main clock. Five gates that drive
# their data inputs take their SLVT twins in place, to meet the scan flop's
# longer setup. No clock buffer is added, moved or resized.
[frozen]
start = "build/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the moved cells are ECO 1's 49 registers, replaced by scan flops that are wider and so placed again; the clock tree keeps its buffers and sinks, the same registers on the same leaves"
except = [
    "u_consume_arbiter.withdraw*",
    "u_regs.granted_q*",
    "u_regs.refused_q*",
    "u_regs.withdrawn_q*",
    "u_regs.errors[3]*",
]

# the ECO's own targets: the scan change's cells and wires, and the outline unchanged
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 49

# the 49 replaced registers and the five gates swapped to SLVT
[[goal]]
figure = "cells_resized"
max = 54

# the nets on the 49 registers' pins, the relinked scan inputs and the nets
# under their new places
[[goal]]
figure = "nets_rerouted"
max = 320

[[goal]]
figure = "die_area_um2"
min = 228060
max = 228061
