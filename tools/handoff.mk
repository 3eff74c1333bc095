# hand-off views of both levels under build/handoff: the top's abstract, timing views and
# resolved constraints are written by laypnr, one corner or mode a session

HANDOFF := build/handoff
HANDOFF_TOP := $(HANDOFF)/machias
HANDOFF_ENGINE := $(HANDOFF)/lookup_engine
TOP_BLOCK := build/machias/block
VIEW_CORNERS := ss tt ff
MODES := func shift

.PHONY: handoff top-views

top-views: $(foreach corner,$(VIEW_CORNERS),$(TOP_BLOCK)/machias_$(corner).lib) $(TOP_BLOCK)/machias.lef \
    $(foreach mode,$(MODES),$(TOP_BLOCK)/machias_$(mode).sdc)

$(TOP_BLOCK)/machias_%.lib: build/machias/6_final.odb build/machias/views/lookup_engine_%.lib flow/machias/views.tcl constraints/machias_func.sdc
	CORNER=$$(echo $* | tr a-z A-Z) laypnr -threads 4 -no_splash -exit flow/machias/views.tcl > build/machias/logs/views_$*.log 2>&1

$(TOP_BLOCK)/machias.lef: build/machias/6_final.odb flow/machias/abstract.tcl
	laypnr -threads 4 -no_splash -exit flow/machias/abstract.tcl > build/machias/logs/abstract.log 2>&1

$(TOP_BLOCK)/machias_%.sdc: build/machias/6_final.odb flow/machias/constraints.tcl constraints/machias_%.sdc
	MODE=$* laypnr -threads 4 -no_splash -exit flow/machias/constraints.tcl > build/machias/logs/constraints_$*.log 2>&1

build/lookup_engine/views/lookup_engine_func.sdc: constraints/lookup_engine.sdc
build/lookup_engine/views/lookup_engine_shift.sdc: constraints/lookup_engine_shift.sdc
build/lookup_engine/views/lookup_engine_%.sdc: build/lookup_engine/6_final.odb flow/lookup_engine/constraints.tcl
	MODE=$* laypnr -threads 4 -no_splash -exit flow/lookup_engine/constraints.tcl > build/lookup_engine/logs/constraints_$*.log 2>&1

# each view under its hand-off name, with a list of checksums
HANDOFF_SOURCES := build/machias/6_final.gds build/machias/6_final.v build/machias/6_final.spef \
    $(TOP_BLOCK)/machias.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_BLOCK)/machias_$(corner).lib) \
    $(foreach mode,$(MODES),$(TOP_BLOCK)/machias_$(mode).sdc constraints/machias_$(mode).sdc) \
    build/lookup_engine/6_final.gds build/lookup_engine/6_final.v build/lookup_engine/6_final.spef \
    build/lookup_engine/abstract/lookup_engine.lef $(foreach corner,$(VIEW_CORNERS),build/lookup_engine/views/lookup_engine_$(corner).lib) \
    $(foreach mode,$(MODES),build/lookup_engine/views/lookup_engine_$(mode).sdc) \
    constraints/lookup_engine.sdc constraints/lookup_engine_shift.sdc

handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_SOURCES)
	rm -rf $(HANDOFF_TOP) $(HANDOFF_ENGINE)
	mkdir -p $(HANDOFF_TOP)/source $(HANDOFF_ENGINE)/source
	cp build/machias/6_final.gds $(HANDOFF_TOP)/machias.gds
	cp build/machias/6_final.v $(HANDOFF_TOP)/machias.v
	cp build/machias/6_final.spef $(HANDOFF_TOP)/machias.spef
	cp $(TOP_BLOCK)/machias.lef $(TOP_BLOCK)/machias_*.lib $(TOP_BLOCK)/machias_func.sdc $(TOP_BLOCK)/machias_shift.sdc $(HANDOFF_TOP)/
	cp constraints/machias_func.sdc constraints/machias_shift.sdc $(HANDOFF_TOP)/source/
	cp build/lookup_engine/6_final.gds $(HANDOFF_ENGINE)/lookup_engine.gds
	cp build/lookup_engine/6_final.v $(HANDOFF_ENGINE)/lookup_engine.v
	cp build/lookup_engine/6_final.spef $(HANDOFF_ENGINE)/lookup_engine.spef
	cp build/lookup_engine/abstract/lookup_engine.lef build/lookup_engine/views/lookup_engine_??.lib $(HANDOFF_ENGINE)/
	cp build/lookup_engine/views/lookup_engine_func.sdc build/lookup_engine/views/lookup_engine_shift.sdc $(HANDOFF_ENGINE)/
	cp constraints/lookup_engine.sdc constraints/lookup_engine_shift.sdc $(HANDOFF_ENGINE)/source/
	cd $(HANDOFF) && find machias lookup_engine -type f | sort | xargs sha256sum > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST

# the top's copies of the engine's views stay, so that the top's views are not written again
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),build/machias/views/lookup_engine_$(corner).lib)
