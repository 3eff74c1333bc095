# lookup_engine: synthesis with gatesyn, layout stages with laypnr, GDS by KLayout, checks by openroad and poppy

ENGINE_BUILD := build/lookup_engine
ENGINE_LOGS := $(ENGINE_BUILD)/logs
ENGINE_THREADS := 8
ENGINE_SDC := constraints/lookup_engine.sdc
ENGINE_RTL := $(filter-out rtl/machias.v rtl/top_%.v,$(wildcard rtl/*.v))
ENGINE_FLOW := flow/lookup_engine/libraries.tcl $(ENGINE_SDC)
ENGINE_PNR := THREADS=$(ENGINE_THREADS) laypnr -threads $(ENGINE_THREADS) -no_splash -exit
# from the clock tree on, setup and hold are repaired at SS and FF in one session
ENGINE_PNR2 := CORNERS="SS FF" $(ENGINE_PNR)
ENGINE_OPENROAD := openroad -threads $(ENGINE_THREADS) -no_splash -exit

.PHONY: engine-synth engine-floorplan engine-abstract engine-place engine-report engine-views engine-image engine-check engine-vt engine-early
.PHONY: engine-cts engine-route engine-final engine-signoff engine-scan engine-clock engine-utilization engine-layers engine-final-image engine-final-vt

engine-synth: $(ENGINE_BUILD)/synth/lookup_engine.v
engine-floorplan: $(ENGINE_BUILD)/2_2_grid.odb
engine-abstract: $(ENGINE_BUILD)/abstract/lookup_engine.lef
engine-place: $(ENGINE_BUILD)/3_3_placed.odb
engine-cts: $(ENGINE_BUILD)/4_2_repaired.odb
engine-route: $(ENGINE_BUILD)/5_2_route.odb
engine-final: $(ENGINE_BUILD)/6_final.gds

$(ENGINE_BUILD)/synth/lookup_engine.v: $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl
	mkdir -p $(ENGINE_LOGS)
	gatesyn tools/synth.tcl top=lookup_engine sdc=$(ENGINE_SDC) out=$(ENGINE_BUILD)/synth \
	    "files=$(ENGINE_RTL)" threads=$(ENGINE_THREADS) > $(ENGINE_LOGS)/1_synth.log 2>&1

$(ENGINE_BUILD)/2_1_floorplan.odb: $(ENGINE_BUILD)/synth/lookup_engine.v flow/lookup_engine/floorplan.tcl $(ENGINE_FLOW)
	$(ENGINE_PNR) flow/lookup_engine/floorplan.tcl > $(ENGINE_LOGS)/2_1_floorplan.log 2>&1
	@# a constraint that names nothing stops the flow here
	@! grep -E 'STA-0(349|36[0-9]|47[0-9])' $(ENGINE_LOGS)/2_1_floorplan.log || { rm -f $@; exit 1; }

$(ENGINE_BUILD)/2_2_grid.odb: $(ENGINE_BUILD)/2_1_floorplan.odb flow/lookup_engine/grid.tcl
	$(ENGINE_PNR) flow/lookup_engine/grid.tcl > $(ENGINE_LOGS)/2_2_grid.log 2>&1

$(ENGINE_BUILD)/abstract/lookup_engine.lef: $(ENGINE_BUILD)/6_final.odb flow/lookup_engine/abstract.tcl
	STAGE=6_final $(ENGINE_PNR) flow/lookup_engine/abstract.tcl > $(ENGINE_LOGS)/abstract.log 2>&1

$(ENGINE_BUILD)/2_3_scan.odb: $(ENGINE_BUILD)/2_2_grid.odb flow/lookup_engine/scan_swap.tcl
	$(ENGINE_PNR) flow/lookup_engine/scan_swap.tcl > $(ENGINE_LOGS)/2_3_scan.log 2>&1

$(ENGINE_BUILD)/3_1_global.odb: $(ENGINE_BUILD)/2_3_scan.odb flow/lookup_engine/global_place.tcl
	$(ENGINE_PNR) flow/lookup_engine/global_place.tcl > $(ENGINE_LOGS)/3_1_global.log 2>&1

$(ENGINE_BUILD)/3_2_stitch.odb: $(ENGINE_BUILD)/3_1_global.odb flow/lookup_engine/scan_stitch.tcl
	$(ENGINE_PNR) flow/lookup_engine/scan_stitch.tcl > $(ENGINE_LOGS)/3_2_stitch.log 2>&1

$(ENGINE_BUILD)/3_3_placed.odb: $(ENGINE_BUILD)/3_2_stitch.odb flow/lookup_engine/detail_place.tcl
	$(ENGINE_PNR) flow/lookup_engine/detail_place.tcl > $(ENGINE_LOGS)/3_3_placed.log 2>&1

# laypnr's tree builder spends skew on timing unless -max_skew bounds it; 20 ps keeps the port
# registers within the engine's 15 ps of their mean
$(ENGINE_BUILD)/4_1_cts.odb: $(ENGINE_BUILD)/3_3_placed.odb flow/lookup_engine/clock_tree.tcl
	CTS_OPTIONS="-max_skew 20" $(ENGINE_PNR2) flow/lookup_engine/clock_tree.tcl > $(ENGINE_LOGS)/4_1_cts.log 2>&1

$(ENGINE_BUILD)/4_2_repaired.odb: $(ENGINE_BUILD)/4_1_cts.odb flow/lookup_engine/repair.tcl
	$(ENGINE_PNR2) flow/lookup_engine/repair.tcl > $(ENGINE_LOGS)/4_2_repaired.log 2>&1

$(ENGINE_BUILD)/5_1_grt.odb: $(ENGINE_BUILD)/4_2_repaired.odb flow/lookup_engine/global_route.tcl
	$(ENGINE_PNR2) flow/lookup_engine/global_route.tcl > $(ENGINE_LOGS)/5_1_grt.log 2>&1

$(ENGINE_BUILD)/5_2_route.odb: $(ENGINE_BUILD)/5_1_grt.odb flow/lookup_engine/detail_route.tcl
	$(ENGINE_PNR2) flow/lookup_engine/detail_route.tcl > $(ENGINE_LOGS)/5_2_route.log 2>&1

# laypnr's -few_cells keeps the ECO's setup repair to the cells of failing paths
$(ENGINE_BUILD)/5_3_eco.odb: $(ENGINE_BUILD)/5_2_route.odb flow/lookup_engine/eco.tcl
	ECO_SETUP_OPTIONS=-few_cells $(ENGINE_PNR2) flow/lookup_engine/eco.tcl > $(ENGINE_LOGS)/5_3_eco.log 2>&1

$(ENGINE_BUILD)/6_final.odb: $(ENGINE_BUILD)/5_3_eco.odb flow/lookup_engine/final.tcl
	$(ENGINE_PNR2) flow/lookup_engine/final.tcl > $(ENGINE_LOGS)/6_final.log 2>&1
$(ENGINE_BUILD)/6_final.def $(ENGINE_BUILD)/6_final.v $(ENGINE_BUILD)/6_final.spef: $(ENGINE_BUILD)/6_final.odb

# GDS: the kit's cells merged into the final DEF by the flow's own KLayout script, read where it
# lies. The technology file is written with absolute LEF paths, since the kit's copy finds its
# LEFs relative to the DEF and would drop the vias. The SRAM abstracts have no layout.
ENGINE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
ENGINE_CELL_GDS := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ENGINE_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(ENGINE_LEFS) --reference-dir $(ENGINE_BUILD)

$(ENGINE_BUILD)/6_final.gds: $(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=lookup_engine \
	    -rd in_def=$(ENGINE_BUILD)/6_final.def -rd "in_files=$(ENGINE_CELL_GDS)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(ENGINE_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE_LOGS)/6_gds.log 2>&1 || { rm -f $@; exit 1; }
	@! grep -q ERROR $(ENGINE_LOGS)/6_gds.log || { rm -f $@; exit 1; }

engine-report: $(ENGINE_BUILD)/3_3_placed.odb flow/lookup_engine/report_placed.tcl
	$(ENGINE_PNR) flow/lookup_engine/report_placed.tcl > $(ENGINE_LOGS)/3_3_report.log 2>&1
	grep -E '^(worst slack|tns|Design area)' $(ENGINE_LOGS)/3_3_report.log

# timing views of the routed engine for the top, one corner a session, and its abstract
engine-views: $(ENGINE_BUILD)/views/lookup_engine_ff.lib
engine-views: $(ENGINE_BUILD)/views/lookup_engine_tt.lib
engine-views: $(ENGINE_BUILD)/views/lookup_engine_ss.lib
engine-views: $(ENGINE_BUILD)/abstract/lookup_engine.lef

$(ENGINE_BUILD)/views/lookup_engine_%.lib: $(ENGINE_BUILD)/6_final.odb flow/lookup_engine/views.tcl $(ENGINE_SDC)
	CORNERS=$(shell echo $* | tr a-z A-Z) STAGE=6_final $(ENGINE_PNR) flow/lookup_engine/views.tcl > $(ENGINE_LOGS)/views_$*.log 2>&1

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

# scan shift through every chain of the final netlist, in four states with the kit's cell
# models; the kit models RVT alone, so the LVT and SLVT names are copied from them at run time
ENGINE_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ENGINE_SCAN := $(ENGINE_BUILD)/scan
ENGINE_SCAN_NETLIST ?= $(ENGINE_BUILD)/6_final.v

$(ENGINE_SCAN)/cells.v: $(wildcard $(ENGINE_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
	mkdir -p $(@D)
	cat $(ENGINE_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(ENGINE_KIT_MODELS)/empty.v > $@.tmp
	for vt in L SL; do \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	        $(ENGINE_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(ENGINE_KIT_MODELS)/empty.v \
	        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" >> $@.tmp; \
	done
	mv $@.tmp $@

engine-scan: $(ENGINE_SCAN)/cells.v scripts/scan_chains.py scripts/scan_shift_tb.sv
	test -f $(ENGINE_SCAN_NETLIST)
	python3 scripts/scan_chains.py $(ENGINE_SCAN_NETLIST) > $(ENGINE_SCAN)/chains.args
	printf '%s\n' $(ENGINE_SCAN)/cells.v sim/memory_upsets.sv $(wildcard sim/macros/*.v) $(ENGINE_SCAN_NETLIST) scripts/scan_shift_tb.sv > $(ENGINE_SCAN)/files.f
	timeout 1200 poppy sim -f $(ENGINE_SCAN)/files.f --top scan_shift_tb --seed 1 -nospecify \
	    --threads 2 --build-threads 2 $$(cat $(ENGINE_SCAN)/chains.args) > $(ENGINE_SCAN)/scan.log 2>&1; \
	    status=$$?; grep -E '^scan chain|chain [0-9]|SCAN|Error|error' $(ENGINE_SCAN)/scan.log | head -20; \
	    test $$status -eq 0 && grep -qx 'SCAN PASS' $(ENGINE_SCAN)/scan.log

# the routed engine's own checks, on the final DEF
ENGINE_FINAL_DEF := $(ENGINE_BUILD)/6_final.def

engine-clock: $(ENGINE_BUILD)/6_final.odb
	DEF=$(ENGINE_FINAL_DEF) $(ENGINE_OPENROAD) scripts/clock_tree.tcl > $(ENGINE_LOGS)/clock_tree.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL)|clock_tree' $(ENGINE_LOGS)/clock_tree.log; test $$status -eq 0

engine-utilization: $(ENGINE_BUILD)/6_final.odb
	DEF=$(ENGINE_FINAL_DEF) $(ENGINE_OPENROAD) scripts/utilization.tcl > $(ENGINE_LOGS)/utilization.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|cells)' $(ENGINE_LOGS)/utilization.log; test $$status -eq 0

engine-layers: $(ENGINE_BUILD)/6_final.odb
	python3 scripts/routed_layers.py $(ENGINE_FINAL_DEF)

engine-final-vt: $(ENGINE_BUILD)/6_final.odb
	python3 scripts/vt_share.py $(ENGINE_FINAL_DEF)

engine-final-image: $(ENGINE_BUILD)/6_final.odb
	DEF=$(ENGINE_FINAL_DEF) IMAGE=$(ENGINE_BUILD)/6_final.png WIRES=1 QT_QPA_PLATFORM=offscreen \
	    $(ENGINE_OPENROAD) flow/lookup_engine/image.tcl > $(ENGINE_LOGS)/final_image.log 2>&1

# The whole sign-off of the engine. The lock lies beside the build folder, which is shared with
# the top's runs, so that no two whole runs overlap.
ENGINE_SIGNOFF_LOCK ?= build/../signoff.lock
engine-signoff: $(ENGINE_BUILD)/6_final.gds engine-views
	flock $(ENGINE_SIGNOFF_LOCK) signoff run signoff/lookup_engine.toml
