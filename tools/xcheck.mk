# four-state runs of the routed netlists after reset, in poppy

XCHECK_DIR ?= build/xcheck
XCHECK_ENGINE_NETLIST ?= $(ENGINE_BUILD)/6_final.v
XCHECK_TOP_NETLIST ?= $(TOP_FINAL).v
XCHECK_TESTS ?= xcheck workload
XCHECK_THREADS ?= 2
XCHECK_SEED ?= 1
XCHECK_PERIOD_NS ?= 0.941
XCHECK_SECONDS ?= 600

# the bench, model and memory models that match the netlists; a release's netlists that the
# checkout has moved past take an export of the release's commit
XCHECK_SOURCES ?= .
XCHECK_MEMORIES = $(XCHECK_SOURCES)/sim/memory_upsets.sv $(sort $(wildcard $(XCHECK_SOURCES)/sim/macros/*.v))
XCHECK_BENCH = $(addprefix $(XCHECK_SOURCES)/,$(shell cat $(XCHECK_SOURCES)/tb/machias_tb.f))

# Zero delay with the specify blocks off. The cell models give each register output 10 ps, so
# that no flop takes its neighbour's new value through the zero-delay clock tree.
XCHECK_SIM = timeout $(XCHECK_SECONDS) poppy sim -nospecify --seed $(XCHECK_SEED) \
    --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)

# $(call xcheck_run,COMMAND,FOLDER) runs the simulator and judges its log. The simulator exits 1
# when the bench fails, which unknown outputs alone can cause, so the report decides: a control
# output unknown after reset, a data output unknown while its valid is not 0, or a bench error
# that no unknown output of its cycle accounts for fails the run.
define xcheck_run
mkdir -p $(2); start=$$SECONDS; $(1) > $(2)/xcheck.log 2>&1; status=$$?; \
echo "simulator exit $$status after $$((SECONDS - start)) s" | tee $(2)/time.txt; \
python3 scripts/xcheck_report.py $(2)/xcheck.log > $(2)/report.txt; verdict=$$?; cat $(2)/report.txt; \
test $$status -le 1 && test $$verdict -eq 0
endef

.PHONY: xcheck-netlists xcheck-engine-netlist xcheck-top-netlist

xcheck-netlists: xcheck-engine-netlist xcheck-top-netlist

$(XCHECK_DIR)/cells.v: scripts/top_scan_cells.tcl
	mkdir -p $(@D)
	tclsh scripts/top_scan_cells.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# the engine alone, under a short bench of its own in the functional mode
xcheck-engine-netlist: $(XCHECK_DIR)/cells.v scripts/engine_xcheck_tb.sv scripts/xcheck_monitor.py scripts/xcheck_report.py
	test -f $(XCHECK_ENGINE_NETLIST)
	test -n "$(wildcard $(XCHECK_SOURCES)/sim/macros/*.v)"
	mkdir -p $(XCHECK_DIR)/engine
	python3 scripts/xcheck_monitor.py $(XCHECK_ENGINE_NETLIST) lookup_engine --scope engine_xcheck_tb.dut \
	    --errors engine_xcheck_tb.errors -o $(XCHECK_DIR)/engine/monitor.sv
	printf '%s\n' $(XCHECK_DIR)/cells.v $(XCHECK_MEMORIES) $(XCHECK_ENGINE_NETLIST) scripts/engine_xcheck_tb.sv \
	    $(XCHECK_DIR)/engine/monitor.sv > $(XCHECK_DIR)/engine/files.f
	@$(call xcheck_run,$(XCHECK_SIM) -f $(XCHECK_DIR)/engine/files.f --top engine_xcheck_tb --top xcheck_monitor \
	    +period_ns=$(XCHECK_PERIOD_NS),$(XCHECK_DIR)/engine)

# the top with the engine's netlist in its eight instances, one run of the testbench a test
xcheck-top-netlist: $(XCHECK_DIR)/cells.v scripts/xcheck_monitor.py scripts/xcheck_report.py
	test -f $(XCHECK_TOP_NETLIST)
	test -f $(XCHECK_ENGINE_NETLIST)
	test -n "$(wildcard $(XCHECK_SOURCES)/sim/macros/*.v)"
	test -n "$(XCHECK_TESTS)"
	mkdir -p $(XCHECK_DIR)/top
	python3 scripts/xcheck_monitor.py $(XCHECK_TOP_NETLIST) machias --scope machias_tb.dut \
	    --errors machias_tb.errors -o $(XCHECK_DIR)/top/monitor.sv
	printf '%s\n' $(XCHECK_DIR)/cells.v $(XCHECK_MEMORIES) $(XCHECK_ENGINE_NETLIST) $(XCHECK_TOP_NETLIST) \
	    $(XCHECK_BENCH) $(XCHECK_DIR)/top/monitor.sv > $(XCHECK_DIR)/top/files.f
	@failed=""; \
	for test in $(XCHECK_TESTS); do \
	    echo "-- $$test"; \
	    { $(call xcheck_run,$(XCHECK_SIM) -f $(XCHECK_DIR)/top/files.f --top machias_tb --top xcheck_monitor \
	        +test=$$test +period_ns=$(XCHECK_PERIOD_NS),$(XCHECK_DIR)/top/$$test); } || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
