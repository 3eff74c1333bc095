# hand-off views and project checks of an ECO's routed top
# $(call eco_views,NAME) defines NAME-handoff, NAME-pins, NAME-view-compare, NAME-flat-timing, NAME-check,
# NAME-final-vt, NAME-clocks and NAME-scan for the layout in build/NAME. The release's view scripts name
# build/machias, so laypnr runs them from a folder of links in which build/machias is the ECO's layout beside
# the released engine views, and no script is copied. The GDS merge by KLayout is one rule for every ECO.

ECO_VIEW_ENV = ENGINE_LEF=$(CURDIR)/$(ENGINE_LEF) ENGINE_LIB=$(CURDIR)/$(ENGINE_LIB) ENGINE_FAST_LIB=$(CURDIR)/$(ENGINE_FAST_LIB)
ECO_ENGINE_LEF := build/machias/views/lookup_engine.lef
ECO_ENGINE_GDS := build/lookup_engine/6_final.gds

build/eco%/6_final.gds: build/eco%/6_final.def $(ECO_ENGINE_LEF) $(ECO_ENGINE_GDS) scripts/top_gds.py
	$(PYTHON_EXE) scripts/top_gds.py build/eco$*/6_final.def $(ECO_ENGINE_LEF) $(ECO_ENGINE_GDS) $@ > build/eco$*/logs/6_gds.log 2>&1 \
	    || { tail -n 3 build/eco$*/logs/6_gds.log; rm -f $@; exit 1; }

define eco_views
$(1)_DIR := build/$(1)
$(1)_ROOT := build/$(1)/root
$(1)_BLOCK := build/$(1)/block
$(1)_HANDOFF := build/handoff/$(1)

$$($(1)_ROOT)/.linked: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.spef
	rm -rf $$($(1)_ROOT) && mkdir -p $$($(1)_ROOT)/build/machias $$($(1)_BLOCK)
	ln -s $$(CURDIR)/flow $$(CURDIR)/constraints $$($(1)_ROOT)/
	ln -s $$(CURDIR)/build/lookup_engine $$($(1)_ROOT)/build/lookup_engine
	ln -s $$(CURDIR)/$$($(1)_DIR)/6_final.odb $$(CURDIR)/$$($(1)_DIR)/6_final.spef $$(CURDIR)/build/machias/views $$($(1)_ROOT)/build/machias/
	ln -s $$(CURDIR)/$$($(1)_BLOCK) $$($(1)_ROOT)/build/machias/block
	touch $$@

$$($(1)_BLOCK)/machias_%.lib: $$($(1)_ROOT)/.linked build/machias/views/lookup_engine_%.lib flow/machias/views.tcl constraints/machias_func.sdc
	cd $$($(1)_ROOT) && CORNER=$$$$(echo $$* | tr a-z A-Z) $$(ECO_VIEW_ENV) laypnr -threads 4 -no_splash -exit flow/machias/views.tcl \
	    > $$(CURDIR)/$$($(1)_DIR)/logs/views_$$*.log 2>&1

$$($(1)_BLOCK)/machias.lef: $$($(1)_ROOT)/.linked flow/machias/abstract.tcl
	cd $$($(1)_ROOT) && $$(ECO_VIEW_ENV) laypnr -threads 4 -no_splash -exit flow/machias/abstract.tcl > $$(CURDIR)/$$($(1)_DIR)/logs/abstract.log 2>&1

$$($(1)_BLOCK)/machias_%.sdc: $$($(1)_ROOT)/.linked flow/machias/constraints.tcl constraints/machias_%.sdc
	cd $$($(1)_ROOT) && MODE=$$* $$(ECO_VIEW_ENV) laypnr -threads 4 -no_splash -exit flow/machias/constraints.tcl \
	    > $$(CURDIR)/$$($(1)_DIR)/logs/constraints_$$*.log 2>&1

# the ECO's views under their hand-off names; the engines' views are the released ones
$$($(1)_HANDOFF)/MANIFEST: $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.spef $$($(1)_BLOCK)/machias.lef \
    $$(foreach corner,ss tt ff,$$($(1)_BLOCK)/machias_$$(corner).lib) $$(foreach mode,func shift,$$($(1)_BLOCK)/machias_$$(mode).sdc)
	rm -rf $$($(1)_HANDOFF)/machias && mkdir -p $$($(1)_HANDOFF)/machias/source
	cp $$($(1)_DIR)/6_final.gds $$($(1)_HANDOFF)/machias/machias.gds
	cp $$($(1)_DIR)/6_final.v $$($(1)_HANDOFF)/machias/machias.v
	cp $$($(1)_DIR)/6_final.spef $$($(1)_HANDOFF)/machias/machias.spef
	cp $$($(1)_BLOCK)/machias.lef $$($(1)_BLOCK)/machias_*.lib $$($(1)_BLOCK)/machias_func.sdc $$($(1)_BLOCK)/machias_shift.sdc $$($(1)_HANDOFF)/machias/
	cp constraints/machias_func.sdc constraints/machias_shift.sdc $$($(1)_HANDOFF)/machias/source/
	cd $$($(1)_HANDOFF) && find machias -type f | sort | xargs sha256sum > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST

.PHONY: $(1)-handoff $(1)-pins $(1)-view-compare $(1)-flat-timing $(1)-check $(1)-final-vt $(1)-clocks $(1)-scan

$(1)-handoff: $$($(1)_HANDOFF)/MANIFEST

# the block's pins in the ECO's abstract against the release's
$(1)-pins: $$($(1)_HANDOFF)/MANIFEST build/handoff/MANIFEST scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py build/handoff/machias/machias.lef $$($(1)_HANDOFF)/machias/machias.lef

$(1)-view-compare: $$($(1)_HANDOFF)/MANIFEST
	$$(MAKE) --no-print-directory view-compare COMPARE=$$($(1)_HANDOFF)/compare COMPARE_FINAL=$$($(1)_DIR)/6_final COMPARE_HANDOFF=$$($(1)_HANDOFF)

# the project's checks of the routed top, on the ECO's layout
$(1)-flat-timing: $$($(1)_DIR)/6_final.spef
	$$(MAKE) --no-print-directory flat-timing TOP_FINAL=$$($(1)_DIR)/6_final TOP_FLAT=$$($(1)_HANDOFF)/flat

$(1)-check: $$($(1)_DIR)/6_final.odb
	$$(MAKE) --no-print-directory top-check TOP_CHECK_DEF=$$($(1)_DIR)/6_final.def

$(1)-final-vt: $$($(1)_DIR)/6_final.odb
	$$(MAKE) --no-print-directory top-final-vt TOP_FINAL=$$($(1)_DIR)/6_final

$(1)-clocks: $$($(1)_DIR)/6_final.spef
	$$(MAKE) --no-print-directory top-clocks TOP_FINAL=$$($(1)_DIR)/6_final

$(1)-scan: $$($(1)_DIR)/6_final.odb
	$$(MAKE) --no-print-directory top-scan TOP_FINAL=$$($(1)_DIR)/6_final TOP_SCAN=$$($(1)_DIR)/scan $$($(1)_SCAN_OPTIONS)
endef
