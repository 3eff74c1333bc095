# top level machias: synthesis with gatesyn, layout stages with laypnr up to a placed database

TOP_BUILD := build/machias
TOP_LOGS := $(TOP_BUILD)/logs
TOP_THREADS := 4
ENGINE_LEF ?= build/lookup_engine/abstract/lookup_engine.lef
ENGINE_LIB ?= build/lookup_engine/views/lookup_engine_ss.lib
export ENGINE_LEF ENGINE_LIB

TOP_FLOW := flow/machias/libraries.tcl
TOP_SDC := constraints/machias_func.sdc
TOP_RTL := $(filter-out rtl/lookup_engine.v,$(wildcard rtl/*.v))

.PHONY: top-synth top-place top-check top-image top-early

top-synth: $(TOP_BUILD)/synth/machias.v
top-place: $(TOP_BUILD)/3_3_placed.odb

# the engine stands as a hard macro, read from its timing view
$(TOP_BUILD)/synth/machias.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(ENGINE_LIB)
	mkdir -p $(TOP_LOGS)
	gatesyn tools/synth.tcl top=machias sdc=$(TOP_SDC) out=$(TOP_BUILD)/synth "files=$(TOP_RTL)" \
	    blackbox=lookup_engine libs=$(ENGINE_LIB) threads=$(TOP_THREADS) > $(TOP_LOGS)/1_synth.log 2>&1

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth/machias.v flow/machias/floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(ENGINE_LEF)
	laypnr -exit flow/machias/floorplan.tcl > $(TOP_LOGS)/2_1_floorplan.log 2>&1

$(TOP_BUILD)/2_2_power.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/machias/power.tcl
	laypnr -exit flow/machias/power.tcl > $(TOP_LOGS)/2_2_power.log 2>&1

$(TOP_BUILD)/2_3_scan.odb: $(TOP_BUILD)/2_2_power.odb flow/machias/scan_swap.tcl
	laypnr -exit flow/machias/scan_swap.tcl > $(TOP_LOGS)/2_3_scan.log 2>&1

$(TOP_BUILD)/3_1_global.odb: $(TOP_BUILD)/2_3_scan.odb flow/machias/global_place.tcl
	laypnr -exit flow/machias/global_place.tcl > $(TOP_LOGS)/3_1_global.log 2>&1

$(TOP_BUILD)/3_2_stitch.odb: $(TOP_BUILD)/3_1_global.odb flow/machias/scan_stitch.tcl
	laypnr -exit flow/machias/scan_stitch.tcl > $(TOP_LOGS)/3_2_stitch.log 2>&1

$(TOP_BUILD)/3_3_placed.odb: $(TOP_BUILD)/3_2_stitch.odb flow/machias/detail_place.tcl
	laypnr -exit flow/machias/detail_place.tcl > $(TOP_LOGS)/3_3_placed.log 2>&1

# laypnr draws no picture and its databases don't open in openroad, so both read the DEF
top-image: $(TOP_BUILD)/3_3_placed.odb
	DEF=$(TOP_BUILD)/3_3_placed.def IMAGE=$(TOP_BUILD)/3_3_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(TOP_THREADS) -exit flow/machias/image.tcl > $(TOP_LOGS)/image.log 2>&1

top-check: $(TOP_BUILD)/3_3_placed.odb
	DEF=$(TOP_BUILD)/3_3_placed.def openroad -threads $(TOP_THREADS) -exit scripts/check_top_floorplan.tcl

top-early: $(TOP_BUILD)/3_3_placed.odb
	signoff run signoff/machias.toml --early $(TOP_BUILD)/3_3_placed.def
