# machias at 1.0625 GHz (941 ps)
include = ["signoff/machias.limits.toml", "signoff/machias_common.toml"]
design = "designs/machias.json"

# the engine's whole run at the same grade, for the levels check and the engines' power
[vars]
engine_run = "build/signoff/lookup_engine/report.json"

# The functional constraints take clk's period, and the bounds derived from it, from CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/machias_func.sdc"]
vars = { CLK_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/machias_shift.sdc"]

