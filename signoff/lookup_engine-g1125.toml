# lookup_engine at the 1.125 GHz speed grade (888 ps)
include = ["signoff/lookup_engine-g1125.limits.toml", "signoff/lookup_engine_common.toml"]
design = "designs/lookup_engine-g1125.json"

# The functional constraints take clk's period, and the bounds derived from it, from CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/lookup_engine.sdc"]
vars = { CLK_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/lookup_engine_shift.sdc"]
