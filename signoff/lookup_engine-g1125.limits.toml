# lookup_engine: one pipe's lookup engine, hardened once and placed eight times (the 1.125 GHz speed grade)
# The specification's limits for the grade equal those of the 1.0625 GHz part but for the
# period of clk (Machias-EXP specification, Speed grades).
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the estimate of 26,000 cells

[limits]
ir_drop_pct = 1.0              # the engine's share of the 3% static drop per rail; the top takes 2.0

[routing]
top_layer = "M6"               # engines route M1 to M6; the top keeps a third of the M6 tracks
top_supply_layer = "M6"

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

[[goal]]
figure = "die_area_um2"        # the near-square outline that holds the cells and eight SRAMs at 54% utilization
max = 23300
