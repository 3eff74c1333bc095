# Simulator runs of the top-level testbench, in four states.
# Include from the project Makefile; every path is relative to the project root.

POPPY ?= poppy
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.941
SIM_DIR ?= build/sim
SIM_TESTS ?= workload consume splits fill resets ring ecc latency xcheck review tie copies header readback

# the kit's sequential cell models give the clock gate cell; they are read where they lie
SIM_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_DESIGN_FILES = $(sort $(wildcard rtl/*.v rtl/*.sv)) sim/memory_upsets.sv $(sort $(wildcard sim/macros/*.v))
SIM_BENCH_FILES = $(shell cat tb/machias_tb.f)

.PHONY: sim $(addprefix sim-,$(SIM_TESTS))

$(SIM_DIR)/files.f: tb/machias_tb.f $(SIM_DESIGN_FILES)
	@mkdir -p $(SIM_DIR)
	@test -f "$(SIM_KIT_CELLS)" || { echo "kit cell models not found: $(SIM_KIT_CELLS)"; exit 1; }
	@test -n "$(SIM_DESIGN_FILES)" || { echo "no design files under rtl/"; exit 1; }
	printf '%s\n' $(SIM_KIT_CELLS) $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES) > $@

# a run passes only when the simulator exits 0, the bench printed BENCH PASS and no BENCH FAIL
$(addprefix sim-,$(SIM_TESTS)): sim-%: $(SIM_DIR)/files.f
	timeout 3600 $(POPPY) sim -f $(SIM_DIR)/files.f --top machias_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	  status=$$?; tail -n 3 $(SIM_DIR)/$*.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(SIM_DIR)/$*.log && ! grep -q "BENCH FAIL" $(SIM_DIR)/$*.log

sim: $(addprefix sim-,$(SIM_TESTS))

# the ring node alone, under random resets of both domains at any phase and length
RING_NODE_SEEDS ?= 1 2 3
RING_NODE_DIR ?= build/ring_node

.PHONY: ring-node $(addprefix ring-node-,$(RING_NODE_SEEDS))

ring-node: $(addprefix ring-node-,$(RING_NODE_SEEDS))

$(addprefix ring-node-,$(RING_NODE_SEEDS)): ring-node-%:
	@mkdir -p $(RING_NODE_DIR)
	@log=$(RING_NODE_DIR)/seed_$*.log; \
	timeout 300 $(POPPY) sim rtl/sync_bit.v rtl/reset_sync.v rtl/ring_node.v tb/ring_node_tb.sv \
	    --top ring_node_tb --seed $* +seed=$* > $$log 2>&1; \
	status=$$?; grep -E '^(ERROR|FIGURE|BENCH)' $$log | tail -n 6; \
	test $$status -eq 0 && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log

# the ring node's serve table: for resets of each domain of given lengths at random phases, the
# latest ring_clk edge after the release at which an access was dropped (not part of CI)
.PHONY: ring-node-serve

ring-node-serve:
	@mkdir -p $(RING_NODE_DIR)
	@log=$(RING_NODE_DIR)/serve.log; \
	timeout 1800 $(POPPY) sim rtl/sync_bit.v rtl/reset_sync.v rtl/ring_node.v tb/ring_node_tb.sv \
	    --top ring_node_tb --seed 5 +seed=5 +serve_table > $$log 2>&1; \
	status=$$?; grep -E '^(ERROR|FIGURE|BENCH)' $$log; \
	test $$status -eq 0 && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log
