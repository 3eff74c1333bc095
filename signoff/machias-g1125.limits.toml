# machias: the top level, with eight lookup_engine instances (the 1.125 GHz speed grade)
# The specification's limits for the grade equal those of the 1.0625 GHz part but for the
# period of clk (Machias-EXP specification, Speed grades).
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the top's own estimate of 16,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each engine takes 1.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888              # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0                # 250 MHz register ring, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on every clock
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pipe*"                 # the pipe logic abuts the block
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "cmd_*"                 # the ALG sits across the die
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_lookups_per_kcycle"   # accepted lookups over all eight pipes per 1,000 cycles, sustained workload with table maintenance running
min = 7750                            # 8 x 1000 x 31/32

[[goal]]
figure = "bench_latency_max_cycles"   # key at a top pin to its result at a top pin
max = 10

[[goal]]
figure = "die_area_um2"        # the outline that the eight engines, channels of at most 12 um and the spine give
max = 232000
