# census of the top's own cells in ECO 1's routed layout, for the record in runs/: laypnr times each
# pipe key and tag endpoint flat at FF, and a script reads the stage layouts and the power table

CENSUS := build/census

.PHONY: top-census

top-census: build/eco1/6_final.spef scripts/pipe_hold_paths.tcl scripts/top_cell_census.py
	mkdir -p $(CENSUS)
	OUT=$(CENSUS)/pipe_hold_paths.tsv laypnr -threads 4 -exit scripts/pipe_hold_paths.tcl > $(CENSUS)/pipe_hold_paths.log 2>&1 \
	    || { tail -n 5 $(CENSUS)/pipe_hold_paths.log; exit 1; }
	python3 scripts/top_cell_census.py $(CENSUS)/pipe_hold_paths.tsv > $(CENSUS)/census.txt
	cat $(CENSUS)/census.txt
