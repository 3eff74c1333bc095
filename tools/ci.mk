# The top for CI's early sign-off is synthesized with the engine as a black box that its RTL
# declares, because the engine's timing views come only from its back end. It stays under
# build/ci so that it never stands in for the top's own netlist.
CI_TOP := build/ci/machias/synth

.PHONY: ci-top-netlist

ci-top-netlist: $(CI_TOP)/machias.v

$(CI_TOP)/machias.v: $(wildcard rtl/*.v) constraints/machias_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	gatesyn tools/synth.tcl top=machias sdc=constraints/machias_func.sdc out=$(@D) \
	    "files=$(wildcard rtl/*.v)" blackbox=lookup_engine threads=3 > $(@D)/synth.log 2>&1 || \
	    { tail -n 20 $(@D)/synth.log; exit 1; }
