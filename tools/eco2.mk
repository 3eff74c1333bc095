# ECO 2 of machias: scan for ECO 1's registers, by laypnr on ECO 1's routed top
# ECO 2 changes no RTL, so its netlist is proved against ECO 1's patched sources, and the
# simulator's runs of those sources (eco1-sim) stand for its four-state check.

ECO2 := build/eco2
ECO2_LOGS := $(ECO2)/logs

.PHONY: eco2-final eco2-gds

eco2-final: $(ECO2)/6_final.odb
eco2-gds: $(ECO2)/6_final.gds

# the setup repair changes a few cells at a time (-few_cells), and long nets keep to M6 and M7 by
# the release's hook
$(ECO2)/6_final.odb: $(ECO1)/6_final.odb $(ECO1)/6_final.spef flow/machias/eco2.tcl flow/machias/eco_steps.tcl \
    flow/machias/libraries.tcl constraints/machias_func.sdc constraints/machias_shift.sdc $(ECO1_ENGINE_LEF) $(ECO1_ENGINE_VIEWS)
	mkdir -p $(ECO2_LOGS)
	ECO_SETUP_OPTIONS=-few_cells LONG_NET_HOOK=tools/top_long_nets.tcl laypnr -threads 4 -exit flow/machias/eco2.tcl > $(ECO2_LOGS)/6_final.log 2>&1 \
	    || { tail -n 20 $(ECO2_LOGS)/6_final.log; exit 1; }
	sed -n '/^eco summary/,/^shift hold fast/p' $(ECO2_LOGS)/6_final.log
$(ECO2)/6_final.def $(ECO2)/6_final.v $(ECO2)/6_final.sdc $(ECO2)/6_final.spef: $(ECO2)/6_final.odb

# hand-off views and the project's checks of the ECO's layout; the scan shift also watches each
# register that the chains gained since release 1.0
eco2_SCAN_OPTIONS := SCAN_BASE_NETLIST=build/machias/6_final.v
$(eval $(call eco_views,eco2))
