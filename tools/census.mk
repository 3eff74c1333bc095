# census of the top's own cells in its routed layout, for the records in runs/: laypnr times each
# pipe key and tag endpoint flat at FF, and a script reads the stage layouts and the power table
# The layouts and sign-off outputs are read as they stand and are no prerequisites, so that make never
# rebuilds them from here and TOP_BUILD may name another checkout's build. A part whose inputs are
# missing is reported as not run, and the target then fails.

CENSUS ?= build/census
TOP_SIGNOFF ?= build/signoff/machias
CENSUS_THREADS := 4

.PHONY: top-census

top-census: scripts/pipe_hold_paths.tcl scripts/top_cell_census.py
	TOP_BUILD=$(TOP_BUILD) python3 scripts/top_cell_census.py --inputs
	mkdir -p $(CENSUS)
	rm -f $(CENSUS)/pipe_hold_paths.tsv $(CENSUS)/census.txt
	if [ -f $(ENGINE_NETLIST) ] && [ -f $(ENGINE_SPEF_DIR)/FF.spef ]; then \
	    TOP_NETLIST=$(TOP_BUILD)/6_final.v TOP_SPEF=$(TOP_BUILD)/6_final.spef \
	    ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SPEF=$(ENGINE_SPEF_DIR)/FF.spef OUT=$(CENSUS)/pipe_hold_paths.tsv \
	    laypnr -threads $(CENSUS_THREADS) -exit scripts/pipe_hold_paths.tcl > $(CENSUS)/pipe_hold_paths.log 2>&1 \
	        || { tail -n 5 $(CENSUS)/pipe_hold_paths.log; exit 1; }; \
	fi
	status=0; TOP_BUILD=$(TOP_BUILD) TOP_SIGNOFF=$(TOP_SIGNOFF) ENGINE_NETLIST=$(ENGINE_NETLIST) \
	    ENGINE_SPEF=$(ENGINE_SPEF_DIR)/FF.spef AIM_LIST=$(CENSUS)/aim_cells.txt \
	    python3 scripts/top_cell_census.py $(CENSUS)/pipe_hold_paths.tsv > $(CENSUS)/census.txt || status=$$?; \
	cat $(CENSUS)/census.txt; exit $$status
