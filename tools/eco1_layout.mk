# ECO 1 layout: laypnr edits the released routed top

ECO1_RELEASE := build/machias
ECO1_ENGINE_LEF := $(ECO1_RELEASE)/views/lookup_engine.lef
ECO1_ENGINE_VIEWS := $(ECO1_RELEASE)/views/lookup_engine_ss.lib $(ECO1_RELEASE)/views/lookup_engine_ff.lib

# the setup repair changes a few cells at a time (-few_cells), as in the release's ECO stage, and
# long nets keep to M6 and M7 by the release's hook
$(ECO1)/6_final.odb: $(ECO1)/synth/machias.v $(ECO1_RELEASE)/6_final.odb $(ECO1_RELEASE)/6_final.spef \
    flow/machias/eco1.tcl flow/machias/eco_steps.tcl flow/machias/libraries.tcl constraints/machias_func.sdc $(ECO1_ENGINE_LEF) $(ECO1_ENGINE_VIEWS)
	mkdir -p $(ECO1_LOGS)
	ECO_SETUP_OPTIONS=-few_cells LONG_NET_HOOK=tools/top_long_nets.tcl laypnr -threads 4 -exit flow/machias/eco1.tcl > $(ECO1_LOGS)/6_final.log 2>&1 \
	    || { tail -n 20 $(ECO1_LOGS)/6_final.log; exit 1; }
	sed -n '/^eco summary/,/mark registers/p' $(ECO1_LOGS)/6_final.log
$(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final.sdc $(ECO1)/6_final.spef: $(ECO1)/6_final.odb
