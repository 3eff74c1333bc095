# lookup_engine: synthesis with gatesyn, layout stages with laypnr up to a placed database

ENGINE_BUILD := build/lookup_engine
ENGINE_LOGS := $(ENGINE_BUILD)/logs
ENGINE_THREADS := 8
ENGINE_SDC := constraints/lookup_engine.sdc
ENGINE_RTL := $(filter-out rtl/machias.v rtl/top_%.v,$(wildcard rtl/*.v))
ENGINE_FLOW := flow/lookup_engine/libraries.tcl $(ENGINE_SDC)
ENGINE_PNR := THREADS=$(ENGINE_THREADS) laypnr -threads $(ENGINE_THREADS) -no_splash -exit

.PHONY: engine-synth engine-floorplan engine-abstract engine-place engine-report engine-views engine-image engine-check engine-vt engine-early

engine-synth: $(ENGINE_BUILD)/synth/lookup_engine.v
engine-floorplan: $(ENGINE_BUILD)/2_2_grid.odb
engine-abstract: $(ENGINE_BUILD)/abstract/lookup_engine.lef
engine-place: $(ENGINE_BUILD)/3_3_placed.odb

$(ENGINE_BUILD)/synth/lookup_engine.v: $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl
	mkdir -p $(ENGINE_LOGS)
	gatesyn tools/synth.tcl top=lookup_engine sdc=$(ENGINE_SDC) out=$(ENGINE_BUILD)/synth \
	    "files=$(ENGINE_RTL)" threads=$(ENGINE_THREADS) > $(ENGINE_LOGS)/1_synth.log 2>&1

$(ENGINE_BUILD)/2_1_floorplan.odb: $(ENGINE_BUILD)/synth/lookup_engine.v flow/lookup_engine/floorplan.tcl $(ENGINE_FLOW)
	$(ENGINE_PNR) flow/lookup_engine/floorplan.tcl > $(ENGINE_LOGS)/2_1_floorplan.log 2>&1
	@# a constraint that names nothing stops the flow here
	@! grep -E 'STA-0(363|366|471|473)' $(ENGINE_LOGS)/2_1_floorplan.log || { rm -f $@; exit 1; }

$(ENGINE_BUILD)/2_2_grid.odb: $(ENGINE_BUILD)/2_1_floorplan.odb flow/lookup_engine/grid.tcl
	$(ENGINE_PNR) flow/lookup_engine/grid.tcl > $(ENGINE_LOGS)/2_2_grid.log 2>&1

$(ENGINE_BUILD)/abstract/lookup_engine.lef: $(ENGINE_BUILD)/2_2_grid.odb flow/lookup_engine/abstract.tcl
	$(ENGINE_PNR) flow/lookup_engine/abstract.tcl > $(ENGINE_LOGS)/abstract.log 2>&1

$(ENGINE_BUILD)/2_3_scan.odb: $(ENGINE_BUILD)/2_2_grid.odb flow/lookup_engine/scan_swap.tcl
	$(ENGINE_PNR) flow/lookup_engine/scan_swap.tcl > $(ENGINE_LOGS)/2_3_scan.log 2>&1

$(ENGINE_BUILD)/3_1_global.odb: $(ENGINE_BUILD)/2_3_scan.odb flow/lookup_engine/global_place.tcl
	$(ENGINE_PNR) flow/lookup_engine/global_place.tcl > $(ENGINE_LOGS)/3_1_global.log 2>&1

$(ENGINE_BUILD)/3_2_stitch.odb: $(ENGINE_BUILD)/3_1_global.odb flow/lookup_engine/scan_stitch.tcl
	$(ENGINE_PNR) flow/lookup_engine/scan_stitch.tcl > $(ENGINE_LOGS)/3_2_stitch.log 2>&1

$(ENGINE_BUILD)/3_3_placed.odb: $(ENGINE_BUILD)/3_2_stitch.odb flow/lookup_engine/detail_place.tcl
	$(ENGINE_PNR) flow/lookup_engine/detail_place.tcl > $(ENGINE_LOGS)/3_3_placed.log 2>&1

engine-report: $(ENGINE_BUILD)/3_3_placed.odb flow/lookup_engine/report_placed.tcl
	$(ENGINE_PNR) flow/lookup_engine/report_placed.tcl > $(ENGINE_LOGS)/3_3_report.log 2>&1
	grep -E '^(worst slack|tns|Design area)' $(ENGINE_LOGS)/3_3_report.log

# preliminary timing views of the placed engine for the top, one corner a session
engine-views: $(ENGINE_BUILD)/3_3_placed.odb flow/lookup_engine/views.tcl
	for corner in SS TT FF; do \
	    CORNER=$$corner $(ENGINE_PNR) flow/lookup_engine/views.tcl > $(ENGINE_LOGS)/views_$$corner.log 2>&1 || exit 1; \
	done

# laypnr draws no picture and its databases don't open in openroad, so both read the DEF
engine-image: $(ENGINE_BUILD)/3_3_placed.odb
	DEF=$(ENGINE_BUILD)/3_3_placed.def IMAGE=$(ENGINE_BUILD)/3_3_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(ENGINE_THREADS) -no_splash -exit flow/lookup_engine/image.tcl > $(ENGINE_LOGS)/image.log 2>&1

engine-check: $(ENGINE_BUILD)/3_3_placed.odb
	DEF=$(ENGINE_BUILD)/3_3_placed.def openroad -threads $(ENGINE_THREADS) -no_splash -exit scripts/check_floorplan.tcl

engine-vt: $(ENGINE_BUILD)/synth/lookup_engine.v
	python3 scripts/vt_share.py $(ENGINE_BUILD)/synth/lookup_engine.v

engine-early: $(ENGINE_BUILD)/3_3_placed.odb
	signoff run signoff/lookup_engine.toml --early $(ENGINE_BUILD)/3_3_placed.def
