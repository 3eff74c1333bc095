# top level machias: synthesis with gatesyn, layout stages with laypnr, checks with openroad and poppy

# a trial of the flow can go to a folder of its own, which the stage scripts take from the environment
TOP_BUILD ?= build/machias
export TOP_BUILD
TOP_LOGS := $(TOP_BUILD)/logs
TOP_THREADS := 4
ENGINE_ABSTRACT ?= build/lookup_engine/abstract/lookup_engine.lef
ENGINE_VIEWS ?= build/lookup_engine/views
ENGINE_LEF := $(TOP_BUILD)/views/lookup_engine.lef
ENGINE_LIB := $(TOP_BUILD)/views/lookup_engine_ss.lib
ENGINE_FAST_LIB := $(TOP_BUILD)/views/lookup_engine_ff.lib
export ENGINE_LEF ENGINE_LIB ENGINE_FAST_LIB

TOP_FLOW := flow/machias/libraries.tcl
TOP_SDC := constraints/machias_func.sdc
TOP_RTL := $(filter-out rtl/lookup_engine.v,$(wildcard rtl/*.v))

.PHONY: top-final-vt top-synth top-place top-check top-image top-early top-final top-gds top-route-image top-clocks top-scan \
    flat-timing top-slack top-signoff

top-synth: $(TOP_BUILD)/synth/machias.v
top-place: $(TOP_BUILD)/3_3_placed.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
top-gds: $(TOP_BUILD)/6_final.gds

# engine views: obstructions clipped to the outline, and the clk pin of an untreed engine set to its root buffer's load
$(ENGINE_LEF): $(ENGINE_ABSTRACT) scripts/engine_abstract.tcl
	tclsh scripts/engine_abstract.tcl $< $@

$(TOP_BUILD)/views/lookup_engine_%.lib: $(ENGINE_VIEWS)/lookup_engine_%.lib scripts/engine_clock_view.tcl
	tclsh scripts/engine_clock_view.tcl $< $@

# the engine stands as a hard macro, read from its timing view
# Synthesis searches harder than its default: at 888 ps the default effort left the arbiter's
# decision 94 ps short after routing, and high effort 32 ps (runs/machias/26). A shorter period
# for synthesis alone (820 ps) made the arbiter slower at both efforts, so it stays at the
# layout's period.
TOP_SYNTH_PERIOD ?= 888
TOP_SYNTH_EFFORT ?= high
$(TOP_BUILD)/synth/machias.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(ENGINE_LIB)
	mkdir -p $(TOP_LOGS)
	CLK_PERIOD=$(TOP_SYNTH_PERIOD) gatesyn tools/synth.tcl top=machias sdc=$(TOP_SDC) out=$(TOP_BUILD)/synth "files=$(TOP_RTL)" \
	    blackbox=lookup_engine libs=$(ENGINE_LIB) threads=$(TOP_THREADS) effort=$(TOP_SYNTH_EFFORT) > $(TOP_LOGS)/1_synth.log 2>&1

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth/machias.v flow/machias/floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(ENGINE_LEF) $(ENGINE_FAST_LIB)
	laypnr -exit flow/machias/floorplan.tcl > $(TOP_LOGS)/2_1_floorplan.log 2>&1

$(TOP_BUILD)/2_2_power.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/machias/power.tcl
	laypnr -exit flow/machias/power.tcl > $(TOP_LOGS)/2_2_power.log 2>&1

$(TOP_BUILD)/2_3_scan.odb: $(TOP_BUILD)/2_2_power.odb flow/machias/scan_swap.tcl
	laypnr -exit flow/machias/scan_swap.tcl > $(TOP_LOGS)/2_3_scan.log 2>&1

$(TOP_BUILD)/3_1_global.odb: $(TOP_BUILD)/2_3_scan.odb flow/machias/global_place.tcl
	laypnr -exit flow/machias/global_place.tcl > $(TOP_LOGS)/3_1_global.log 2>&1

$(TOP_BUILD)/3_2_stitch.odb: $(TOP_BUILD)/3_1_global.odb flow/machias/scan_stitch.tcl
	laypnr -exit flow/machias/scan_stitch.tcl > $(TOP_LOGS)/3_2_stitch.log 2>&1

$(TOP_BUILD)/3_3_placed.odb: $(TOP_BUILD)/3_2_stitch.odb flow/machias/detail_place.tcl tools/top_place_settings.tcl
	PLACE_HOOK=tools/top_place_settings.tcl laypnr -exit flow/machias/detail_place.tcl > $(TOP_LOGS)/3_3_placed.log 2>&1

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_3_placed.odb flow/machias/clock_tree.tcl
	laypnr -exit flow/machias/clock_tree.tcl > $(TOP_LOGS)/4_1_cts.log 2>&1

# long nets are held to M6 and M7 by the router's own command, in a hook
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_1_cts.odb flow/machias/global_route.tcl tools/top_long_nets.tcl
	LONG_NET_HOOK=tools/top_long_nets.tcl laypnr -exit flow/machias/global_route.tcl > $(TOP_LOGS)/5_1_grt.log 2>&1

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/machias/detail_route.tcl
	laypnr -exit flow/machias/detail_route.tcl > $(TOP_LOGS)/5_2_route.log 2>&1

# the ECO's setup repair changes a few cells at a time (-few_cells)
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb flow/machias/eco.tcl
	ECO_SETUP_OPTIONS=-few_cells laypnr -exit flow/machias/eco.tcl > $(TOP_LOGS)/5_3_eco.log 2>&1

# fill, then the final database, DEF, netlist and parasitics together
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_3_eco.odb flow/machias/final.tcl
	laypnr -exit flow/machias/final.tcl > $(TOP_LOGS)/6_final.log 2>&1
$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb

# the eight engines' drawn layout merged by KLayout
ENGINE_GDS ?= build/lookup_engine/6_final.gds
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(ENGINE_LEF) $(ENGINE_GDS) scripts/top_gds.py
	$(PYTHON_EXE) scripts/top_gds.py $(TOP_BUILD)/6_final.def $(ENGINE_LEF) $(ENGINE_GDS) $@ > $(TOP_LOGS)/6_gds.log 2>&1 \
	    || { tail -n 3 $(TOP_LOGS)/6_gds.log; rm -f $@; exit 1; }

# laypnr draws no picture and its databases don't open in openroad, so both read the DEF
top-image: $(TOP_BUILD)/3_3_placed.odb
	DEF=$(TOP_BUILD)/3_3_placed.def IMAGE=$(TOP_BUILD)/3_3_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(TOP_THREADS) -exit flow/machias/image.tcl > $(TOP_LOGS)/image.log 2>&1

# the checks of the routed top name its layout through TOP_FINAL
TOP_FINAL ?= $(TOP_BUILD)/6_final
TOP_CHECK_DEF ?= $(TOP_BUILD)/3_3_placed.def

top-check: $(TOP_CHECK_DEF:.def=.odb)
	DEF=$(TOP_CHECK_DEF) openroad -threads $(TOP_THREADS) -exit scripts/check_top_floorplan.tcl

top-early: $(TOP_BUILD)/3_3_placed.odb
	signoff run signoff/machias.toml --early $(TOP_BUILD)/3_3_placed.def

top-route-image: $(TOP_BUILD)/6_final.odb
	DEF=$(TOP_BUILD)/6_final.def IMAGE=$(TOP_BUILD)/6_final.png SHOW="M6 M7" QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(TOP_THREADS) -exit flow/machias/image.tcl > $(TOP_LOGS)/image_final.log 2>&1

# clock budgets of the specification on the routed top, at SS
# SLVT share of the top's own cells, and of the chip's with eight engines
top-final-vt: $(TOP_FINAL).odb $(ENGINE_BUILD)/6_final.odb
	python3 scripts/vt_share.py $(TOP_FINAL).def
	python3 scripts/vt_share.py $(TOP_FINAL).def $(foreach engine,0 1 2 3 4 5 6 7,$(ENGINE_BUILD)/6_final.def)

top-clocks: $(TOP_FINAL).spef
	DEF=$(TOP_FINAL).def SPEF=$(TOP_FINAL).spef \
	    openroad -threads $(TOP_THREADS) -exit scripts/top_clock_check.tcl

# scan shift of the top's own three chains through the final netlist
# The chains are traced in the netlist, and every register of the top must stand on one.
TOP_SCAN ?= $(TOP_BUILD)/scan
SCAN_NETLIST ?= $(TOP_FINAL).v
SCAN_ENGINE_RTL := $(filter-out rtl/machias.v rtl/top_%.v,$(wildcard rtl/*.v)) sim/memory_upsets.sv $(wildcard sim/macros/*.v)
top-scan: $(SCAN_NETLIST) scripts/top_scan_shift.sv scripts/top_scan_cells.tcl scripts/scan_chains.py
	mkdir -p $(TOP_SCAN)
	tclsh scripts/top_scan_cells.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(TOP_SCAN)/cells.v
	python3 scripts/scan_chains.py --chains 3 $(SCAN_NETLIST) > $(TOP_SCAN)/chains.args
	timeout 600 poppy sim -nospecify $(TOP_SCAN)/cells.v $(SCAN_ENGINE_RTL) $(SCAN_NETLIST) scripts/top_scan_shift.sv \
	    --top top_scan_shift_tb --threads $(TOP_THREADS) --build-threads $(TOP_THREADS) $$(cat $(TOP_SCAN)/chains.args) > $(TOP_SCAN)/shift.log 2>&1; \
	status=$$?; tail -n 5 $(TOP_SCAN)/shift.log; \
	test $$status -eq 0 && grep -qx "BENCH PASS" $(TOP_SCAN)/shift.log && ! grep -q "BENCH FAIL" $(TOP_SCAN)/shift.log

# flat timing of the top with its eight engines, each corner and mode, beside the top alone against the engine's views
# The engine's netlist and parasitics are those of its own sign-off run. Until that has them, its latest database
# stands in, extracted here or estimated, and the summary says so.
TOP_FLAT ?= build/handoff/flat
ENGINE_SIGNOFF ?= build/signoff/lookup_engine
ENGINE_NETLIST ?= $(ENGINE_SIGNOFF)/layout/final.v
ENGINE_SPEF_DIR ?= $(ENGINE_SIGNOFF)/parasitics
ENGINE_ESTIMATE_DB ?= $(lastword $(wildcard build/lookup_engine/3_3_placed.odb build/lookup_engine/5_1_grt.odb build/lookup_engine/6_final.odb))
ifeq ($(wildcard $(ENGINE_NETLIST) $(ENGINE_SPEF_DIR)/SS.spef $(ENGINE_SPEF_DIR)/FF.spef),$(ENGINE_NETLIST) $(ENGINE_SPEF_DIR)/SS.spef $(ENGINE_SPEF_DIR)/FF.spef)
FLAT_ENGINE_NETLIST := $(ENGINE_NETLIST)
FLAT_ENGINE_SPEF = $(ENGINE_SPEF_DIR)/$$corner.spef
FLAT_ENGINE_FILES := $(ENGINE_NETLIST) $(ENGINE_SPEF_DIR)/SS.spef $(ENGINE_SPEF_DIR)/FF.spef
FLAT_KIND := the engine's sign-off netlist and extracted parasitics
else
FLAT_ENGINE_NETLIST := $(TOP_FLAT)/engine_estimate.v
FLAT_ENGINE_SPEF = $(TOP_FLAT)/engine_estimate.spef
FLAT_ENGINE_FILES := $(TOP_FLAT)/engine_estimate.v $(TOP_FLAT)/engine_estimate.spef
FLAT_KIND := estimate from $(ENGINE_ESTIMATE_DB)
endif

$(TOP_FLAT)/engine_estimate.v $(TOP_FLAT)/engine_estimate.spef: $(ENGINE_ESTIMATE_DB) scripts/engine_estimate.tcl
	mkdir -p $(TOP_FLAT)
	DATABASE=$(ENGINE_ESTIMATE_DB) NETLIST=$(TOP_FLAT)/engine_estimate.v SPEF=$(TOP_FLAT)/engine_estimate.spef \
	    laypnr -threads $(TOP_THREADS) -exit scripts/engine_estimate.tcl > $(TOP_FLAT)/engine_estimate.log 2>&1

# The top's netlist and parasitics are likewise those of its own sign-off run where it has them: the
# flow's extraction read the top's arbiter 13 to 15 ps slower than the sign-off's in release 2.0.
# Each case runs at both speed grades' periods, 941 and 888 ps.
TOP_SIGNOFF ?= build/signoff/machias
ifeq ($(wildcard $(TOP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/parasitics/SS.spef $(TOP_SIGNOFF)/parasitics/FF.spef),$(TOP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/parasitics/SS.spef $(TOP_SIGNOFF)/parasitics/FF.spef)
FLAT_TOP_NETLIST := $(TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF = $(TOP_SIGNOFF)/parasitics/$$corner.spef
FLAT_TOP_FILES := $(TOP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/parasitics/SS.spef $(TOP_SIGNOFF)/parasitics/FF.spef
FLAT_TOP_KIND := the top's sign-off netlist and extracted parasitics
else
FLAT_TOP_NETLIST := $(TOP_FINAL).v
FLAT_TOP_SPEF = $(TOP_FINAL).spef
FLAT_TOP_FILES := $(TOP_FINAL).v $(TOP_FINAL).spef
FLAT_TOP_KIND := the flow's final netlist and extraction
endif
FLAT_PERIODS := 941 888

flat-timing: $(FLAT_TOP_FILES) $(FLAT_ENGINE_FILES) scripts/flat_timing.tcl constraints/machias_func.sdc constraints/machias_shift.sdc
	mkdir -p $(TOP_FLAT)
	printf 'engine: %s\ntop: %s\n' "$(FLAT_KIND)" "$(FLAT_TOP_KIND)" > $(TOP_FLAT)/summary.txt
	failed=0; for period in $(FLAT_PERIODS); do for corner in SS FF; do for mode in func shift; do for level in flat top; do \
	    log=$(TOP_FLAT)/$${level}_$${corner}_$${mode}_$${period}.log; \
	    CLK_PERIOD=$$period CORNER=$$corner MODE=$$mode LEVEL=$$level TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	    ENGINE_LIB=$(TOP_BUILD)/views/lookup_engine_$$(echo $$corner | tr A-Z a-z).lib \
	    laypnr -threads $(TOP_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(clk period|crossing|whole|FAIL|pass)' $$log | sed "s/^/$$period $$level $$corner $$mode: /" >> $(TOP_FLAT)/summary.txt; \
	done; done; done; done; cat $(TOP_FLAT)/summary.txt; test $$failed -eq 0

# sign-off: setup, hold and limits between layouts, and the whole run, one at a time on the machine
TOP_SIGNOFF_LOCK ?= build/../signoff.lock

top-slack: $(TOP_BUILD)/6_final.odb
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/machias.toml --only slack,electrical --out build/signoff-top-only

top-signoff: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/machias.toml
