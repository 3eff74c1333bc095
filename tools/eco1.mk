# ECO 1 of machias: patched sources, synthesis with gatesyn, the layout change with laypnr on the
# released routed top, and the simulator's runs of the patched bench

ECO1 := build/eco1
ECO1_LOGS := $(ECO1)/logs
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_TREES := rtl tb model sim

.PHONY: eco1-sources eco1-synth eco1-final eco1-gds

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

$(ECO1)/old/.patched: eco/eco1_bench.patch $(shell git ls-files $(ECO1_TREES))
	rm -rf $(ECO1)/old && mkdir -p $(ECO1)/old
	cp -r $(ECO1_TREES) $(ECO1)/old/
	patch -d $(ECO1)/old -p1 --no-backup-if-mismatch < eco/eco1_bench.patch
	touch $@


# the reference of the equivalence proof: the patched top, synthesized as the release was
# the top's make include is read after this one, so its names are not used in prerequisites
$(ECO1)/synth/machias.v: $(ECO1)/src/.patched constraints/machias_func.sdc tools/synth.tcl build/machias/views/lookup_engine_ss.lib
	mkdir -p $(ECO1_LOGS)
	gatesyn tools/synth.tcl top=machias sdc=$(TOP_SDC) out=$(ECO1)/synth "files=$$(ls $(ECO1)/src/rtl/*.v | grep -v /lookup_engine.v)" \
	    blackbox=lookup_engine libs=$(ENGINE_LIB) threads=$(TOP_THREADS) > $(ECO1_LOGS)/1_synth.log 2>&1

# hand-off views of the ECO's top
# The release's view scripts name build/machias. They run from a folder of links in which
# build/machias is the ECO's layout beside the released engine views, so that no script is copied.
ECO1_ROOT := $(ECO1)/root
ECO1_BLOCK := $(ECO1)/block
ECO1_VIEW_ENV = ENGINE_LEF=$(CURDIR)/$(ENGINE_LEF) ENGINE_LIB=$(CURDIR)/$(ENGINE_LIB) ENGINE_FAST_LIB=$(CURDIR)/$(ENGINE_FAST_LIB)

$(ECO1_ROOT)/.linked: $(ECO1)/6_final.odb $(ECO1)/6_final.spef
	rm -rf $(ECO1_ROOT) && mkdir -p $(ECO1_ROOT)/build/machias $(ECO1_BLOCK)
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(ECO1_ROOT)/
	ln -s $(CURDIR)/build/lookup_engine $(ECO1_ROOT)/build/lookup_engine
	ln -s $(CURDIR)/$(ECO1)/6_final.odb $(CURDIR)/$(ECO1)/6_final.spef $(CURDIR)/build/machias/views $(ECO1_ROOT)/build/machias/
	ln -s $(CURDIR)/$(ECO1_BLOCK) $(ECO1_ROOT)/build/machias/block
	touch $@

$(ECO1_BLOCK)/machias_%.lib: $(ECO1_ROOT)/.linked build/machias/views/lookup_engine_%.lib flow/machias/views.tcl constraints/machias_func.sdc
	cd $(ECO1_ROOT) && CORNER=$$(echo $* | tr a-z A-Z) $(ECO1_VIEW_ENV) laypnr -threads 4 -no_splash -exit flow/machias/views.tcl \
	    > $(CURDIR)/$(ECO1_LOGS)/views_$*.log 2>&1

$(ECO1_BLOCK)/machias.lef: $(ECO1_ROOT)/.linked flow/machias/abstract.tcl
	cd $(ECO1_ROOT) && $(ECO1_VIEW_ENV) laypnr -threads 4 -no_splash -exit flow/machias/abstract.tcl > $(CURDIR)/$(ECO1_LOGS)/abstract.log 2>&1

$(ECO1_BLOCK)/machias_%.sdc: $(ECO1_ROOT)/.linked flow/machias/constraints.tcl constraints/machias_%.sdc
	cd $(ECO1_ROOT) && MODE=$* $(ECO1_VIEW_ENV) laypnr -threads 4 -no_splash -exit flow/machias/constraints.tcl \
	    > $(CURDIR)/$(ECO1_LOGS)/constraints_$*.log 2>&1

# the ECO's views under their hand-off names; the engines' views are the released ones
ECO1_HANDOFF := build/handoff/eco1
ECO1_HANDOFF_SOURCES := $(ECO1)/6_final.gds $(ECO1)/6_final.v $(ECO1)/6_final.spef $(ECO1_BLOCK)/machias.lef \
    $(foreach corner,ss tt ff,$(ECO1_BLOCK)/machias_$(corner).lib) $(foreach mode,func shift,$(ECO1_BLOCK)/machias_$(mode).sdc)

.PHONY: eco1-handoff eco1-pins eco1-view-compare eco1-flat-timing eco1-check eco1-final-vt eco1-scan eco1-clocks eco1-sim eco1-catch

eco1-handoff: $(ECO1_HANDOFF)/MANIFEST

$(ECO1_HANDOFF)/MANIFEST: $(ECO1_HANDOFF_SOURCES)
	rm -rf $(ECO1_HANDOFF)/machias && mkdir -p $(ECO1_HANDOFF)/machias/source
	cp $(ECO1)/6_final.gds $(ECO1_HANDOFF)/machias/machias.gds
	cp $(ECO1)/6_final.v $(ECO1_HANDOFF)/machias/machias.v
	cp $(ECO1)/6_final.spef $(ECO1_HANDOFF)/machias/machias.spef
	cp $(ECO1_BLOCK)/machias.lef $(ECO1_BLOCK)/machias_*.lib $(ECO1_BLOCK)/machias_func.sdc $(ECO1_BLOCK)/machias_shift.sdc $(ECO1_HANDOFF)/machias/
	cp constraints/machias_func.sdc constraints/machias_shift.sdc $(ECO1_HANDOFF)/machias/source/
	cd $(ECO1_HANDOFF) && find machias -type f | sort | xargs sha256sum > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST

# the block's pins in the ECO's abstract against the release's
eco1-pins: $(ECO1_HANDOFF)/MANIFEST build/handoff/MANIFEST scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py build/handoff/machias/machias.lef $(ECO1_HANDOFF)/machias/machias.lef

eco1-view-compare: $(ECO1_HANDOFF)/MANIFEST
	$(MAKE) --no-print-directory view-compare COMPARE=$(ECO1_HANDOFF)/compare COMPARE_FINAL=$(ECO1)/6_final COMPARE_HANDOFF=$(ECO1_HANDOFF)

# the project's checks of the routed top, on the ECO's layout
ECO1_TOP_CHECK := TOP_FINAL=$(ECO1)/6_final

eco1-flat-timing: $(ECO1)/6_final.spef
	$(MAKE) --no-print-directory flat-timing $(ECO1_TOP_CHECK) TOP_FLAT=$(ECO1_HANDOFF)/flat

eco1-check: $(ECO1)/6_final.odb
	$(MAKE) --no-print-directory top-check TOP_CHECK_DEF=$(ECO1)/6_final.def

eco1-final-vt: $(ECO1)/6_final.odb
	$(MAKE) --no-print-directory top-final-vt $(ECO1_TOP_CHECK)

eco1-clocks: $(ECO1)/6_final.spef
	$(MAKE) --no-print-directory top-clocks $(ECO1_TOP_CHECK)

eco1-scan: $(ECO1)/6_final.odb
	$(MAKE) --no-print-directory top-scan $(ECO1_TOP_CHECK) TOP_SCAN=$(ECO1)/scan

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
