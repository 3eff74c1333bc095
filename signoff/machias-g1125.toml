# machias at the 1.125 GHz speed grade (888 ps)
include = ["signoff/machias-g1125.limits.toml", "signoff/machias_common.toml"]
design = "designs/machias-g1125.json"

# the engine's whole run at the same grade, for the levels check and the engines' power
[vars]
engine_run = "build/signoff/lookup_engine-g1125/report.json"

# The functional constraints take clk's period, and the bounds derived from it, from CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/machias_func.sdc"]
vars = { CLK_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/machias_shift.sdc"]

