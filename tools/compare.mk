# the top's hand-off timing view against the top's own timing and the flat run, at the pipe and command ports:
# setup at SS and hold at FF, one model a session in OpenSTA, then one summary

COMPARE ?= build/handoff/compare
COMPARE_TOP := build/machias
COMPARE_ENGINE := build/lookup_engine
COMPARE_FINAL ?= $(COMPARE_TOP)/6_final
COMPARE_HANDOFF ?= build/handoff
COMPARE_INPUTS := $(COMPARE_HANDOFF)/MANIFEST $(COMPARE_FINAL).v $(COMPARE_FINAL).spef \
    $(COMPARE_TOP)/views/lookup_engine_ss.lib $(COMPARE_TOP)/views/lookup_engine_ff.lib \
    $(COMPARE_ENGINE)/6_final.v $(COMPARE_ENGINE)/6_final.spef

.PHONY: view-compare

view-compare: $(COMPARE_INPUTS) scripts/compare_views.tcl
	rm -rf $(COMPARE)
	mkdir -p $(COMPARE)
	failed=0; for corner in SS FF; do tag=$$(echo $$corner | tr A-Z a-z); for model in view top flat; do \
	    log=$(COMPARE)/$${model}_$$corner.log; \
	    MODEL=$$model CORNER=$$corner OUT=$(COMPARE) TOP_VIEW=$(COMPARE_HANDOFF)/machias/machias_$$tag.lib \
	    TOP_NETLIST=$(COMPARE_FINAL).v TOP_SPEF=$(COMPARE_FINAL).spef \
	    ENGINE_LIB=$(COMPARE_TOP)/views/lookup_engine_$$tag.lib \
	    ENGINE_NETLIST=$(COMPARE_ENGINE)/6_final.v ENGINE_SPEF=$(COMPARE_ENGINE)/6_final.spef \
	    sta -threads 4 -exit scripts/compare_views.tcl > $$log 2>&1 || { failed=1; echo "$$model $$corner failed:"; tail -n 3 $$log; }; \
	done; done; \
	MODEL=summary OUT=$(COMPARE) tclsh scripts/compare_views.tcl || failed=1; \
	test $$failed -eq 0
