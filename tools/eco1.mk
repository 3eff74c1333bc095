# ECO 1 of machias: patched sources, synthesis with gatesyn, the layout change with laypnr on the
# released routed top, and the simulator's runs of the patched bench

ECO1 := build/eco1
ECO1_LOGS := $(ECO1)/logs
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_TREES := rtl tb model sim

.PHONY: eco1-sources eco1-synth eco1-final eco1-gds eco1-sim eco1-catch

eco1-sources: $(ECO1)/src/.patched $(ECO1)/old/.patched
eco1-synth: $(ECO1)/synth/machias.v
eco1-final: $(ECO1)/6_final.odb
eco1-gds: $(ECO1)/6_final.gds

# the patched copy, and the release RTL with only the bench's patch for the run that shows the fault
$(ECO1)/src/.patched: $(ECO1_PATCHES) $(shell git ls-files $(ECO1_TREES))
	rm -rf $(ECO1)/src && mkdir -p $(ECO1)/src
	cp -r $(ECO1_TREES) $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# synthesis reads a copy of the RTL with the RTL patch alone, so that a bench change leaves the
# ECO's netlist and layout as they are
$(ECO1)/synth_src/.patched: eco/eco1_rtl.patch $(shell git ls-files rtl)
	rm -rf $(ECO1)/synth_src && mkdir -p $(ECO1)/synth_src
	cp -r rtl $(ECO1)/synth_src/
	patch -d $(ECO1)/synth_src -p1 --no-backup-if-mismatch < eco/eco1_rtl.patch
	touch $@

$(ECO1)/old/.patched: eco/eco1_bench.patch $(shell git ls-files $(ECO1_TREES))
	rm -rf $(ECO1)/old && mkdir -p $(ECO1)/old
	cp -r $(ECO1_TREES) $(ECO1)/old/
	patch -d $(ECO1)/old -p1 --no-backup-if-mismatch < eco/eco1_bench.patch
	touch $@

# the reference of the equivalence proof: the patched top, synthesized as the release was
# the top's make include is read after this one, so its names are not used in prerequisites
$(ECO1)/synth/machias.v: $(ECO1)/synth_src/.patched constraints/machias_func.sdc tools/synth.tcl build/machias/views/lookup_engine_ss.lib
	mkdir -p $(ECO1_LOGS)
	gatesyn tools/synth.tcl top=machias sdc=$(TOP_SDC) out=$(ECO1)/synth "files=$$(ls $(ECO1)/synth_src/rtl/*.v | grep -v /lookup_engine.v)" \
	    blackbox=lookup_engine libs=$(ENGINE_LIB) threads=$(TOP_THREADS) > $(ECO1_LOGS)/1_synth.log 2>&1

# hand-off views and the project's checks of the ECO's layout
$(eval $(call eco_views,eco1))

# the simulator's four-state runs of the patched bench on the patched RTL
ECO1_SIM_TESTS = $(SIM_TESTS) copies

eco1-sim: $(ECO1)/src/.patched
	$(MAKE) --no-print-directory sim SIM_DIR=$(ECO1)/sim SIM_TESTS="$(ECO1_SIM_TESTS)" \
	    SIM_DESIGN_FILES="$$(ls $(ECO1)/src/rtl/*.v | tr '\n' ' ') $(ECO1)/src/sim/memory_upsets.sv $$(ls $(ECO1)/src/sim/macros/*.v | tr '\n' ' ')" \
	    SIM_BENCH_FILES="$(ECO1)/src/model/machias_model_pkg.sv $(ECO1)/src/tb/machias_tb.sv"

# The copies run on the release's RTL must fail, and on the double grant, which its log names.
eco1-catch: $(ECO1)/old/.patched
	$(MAKE) --no-print-directory sim-copies SIM_DIR=$(ECO1)/old_sim SIM_TESTS=copies \
	    SIM_DESIGN_FILES="$$(ls $(ECO1)/old/rtl/*.v | tr '\n' ' ') $(ECO1)/old/sim/memory_upsets.sv $$(ls $(ECO1)/old/sim/macros/*.v | tr '\n' ' ')" \
	    SIM_BENCH_FILES="$(ECO1)/old/model/machias_model_pkg.sv $(ECO1)/old/tb/machias_tb.sv"; \
	status=$$?; test $$status -ne 0 || { echo "the copies run passed on the release RTL"; exit 1; }
	grep -m 3 'double grant: consume-once id' $(ECO1)/old_sim/copies.log

# Release 1.1 misses full scan: the scan check must fail on its layout, on ECO 1's 49 registers alone.
.PHONY: eco1-scan-miss
eco1-scan-miss:
	$(MAKE) --no-print-directory eco1-scan > $(ECO1)/scan_miss.log 2>&1; \
	status=$$?; grep -m 3 'on no chain' $(ECO1)/scan_miss.log; \
	test $$status -ne 0 || { echo "the scan check passed on release 1.1"; exit 1; }
	grep -qx 'scan_chains: 49 of [0-9]* registers are on no chain' $(ECO1)/scan_miss.log
