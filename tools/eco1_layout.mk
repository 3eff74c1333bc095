# ECO 1 layout: laypnr edits the released routed top, and KLayout merges the eight released engines into its GDS

ECO1_RELEASE := build/machias
ECO1_ENGINE_LEF := $(ECO1_RELEASE)/views/lookup_engine.lef
ECO1_ENGINE_VIEWS := $(ECO1_RELEASE)/views/lookup_engine_ss.lib $(ECO1_RELEASE)/views/lookup_engine_ff.lib
ECO1_ENGINE_GDS := build/lookup_engine/6_final.gds

# the setup repair changes a few cells at a time (-few_cells), as in the release's ECO stage, and
# long nets keep to M6 and M7 by the release's hook
$(ECO1)/6_final.odb: $(ECO1)/synth/machias.v $(ECO1_RELEASE)/6_final.odb $(ECO1_RELEASE)/6_final.spef \
    flow/machias/eco1.tcl flow/machias/eco_steps.tcl flow/machias/libraries.tcl constraints/machias_func.sdc $(ECO1_ENGINE_LEF) $(ECO1_ENGINE_VIEWS)
	mkdir -p $(ECO1_LOGS)
	ECO_SETUP_OPTIONS=-few_cells LONG_NET_HOOK=tools/top_long_nets.tcl laypnr -threads 4 -exit flow/machias/eco1.tcl > $(ECO1_LOGS)/6_final.log 2>&1 \
	    || { tail -n 20 $(ECO1_LOGS)/6_final.log; exit 1; }
	sed -n '/^eco summary/,/mark registers/p' $(ECO1_LOGS)/6_final.log
$(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final.sdc $(ECO1)/6_final.spef: $(ECO1)/6_final.odb

$(ECO1)/6_final.gds: $(ECO1)/6_final.def $(ECO1_ENGINE_LEF) $(ECO1_ENGINE_GDS) scripts/top_gds.py
	$(PYTHON_EXE) scripts/top_gds.py $(ECO1)/6_final.def $(ECO1_ENGINE_LEF) $(ECO1_ENGINE_GDS) $@ > $(ECO1_LOGS)/6_gds.log 2>&1 \
	    || { tail -n 3 $(ECO1_LOGS)/6_gds.log; rm -f $@; exit 1; }
