# lookup_engine at 1.0625 GHz (941 ps)
include = ["signoff/lookup_engine.limits.toml", "signoff/lookup_engine_common.toml"]
design = "designs/lookup_engine.json"

# The functional constraints take clk's period, and the bounds derived from it, from CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/lookup_engine.sdc"]
vars = { CLK_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/lookup_engine_shift.sdc"]
