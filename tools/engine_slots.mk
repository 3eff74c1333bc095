# the engine at each accepted leaf size, and a proof that the engine at 4 slots is unchanged

ENGINE_SLOTS ?= 3 4 5 6
ENGINE_SLOTS_DIR ?= build/engine_slots
ENGINE_SLOTS_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/lookup_engine.json"))["files"])')
ENGINE_SLOTS_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: engine-slots $(addprefix engine-slots-,$(ENGINE_SLOTS)) engine-rtl-equiv

engine-slots: $(addprefix engine-slots-,$(ENGINE_SLOTS))

# The bench sets the engine's LEAF_SLOTS only under this define, so that the sign-off command's
# runs of the same file on a netlist see no parameter. A run passes only on exit 0 with BENCH PASS.
$(addprefix engine-slots-,$(ENGINE_SLOTS)): engine-slots-%:
	@mkdir -p $(ENGINE_SLOTS_DIR)
	@test -f "$(ENGINE_SLOTS_KIT_CELLS)" || { echo "kit cell models not found: $(ENGINE_SLOTS_KIT_CELLS)"; exit 1; }
	@start=$$SECONDS; log=$(ENGINE_SLOTS_DIR)/slots_$*.log; \
	timeout 300 poppy sim $(ENGINE_SLOTS_KIT_CELLS) sim/memory_upsets.sv $(sort $(wildcard sim/macros/*.v)) \
	    $(ENGINE_SLOTS_RTL) tb/lookup_engine_tb.sv --top lookup_engine_tb +define+ENGINE_LEAF_SLOTS=$* \
	    --seed 1 --threads 1 --build-threads 2 +test=slots > $$log 2>&1; \
	status=$$?; grep -E '^(ERROR|NOTE|FIGURE|BENCH)' $$log | tail -n 12; \
	echo "LEAF_SLOTS=$* exit $$status in $$((SECONDS - start)) s"; \
	test $$status -eq 0 && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log

# The worktree's engine at LEAF_SLOTS = 4, synthesized, against the RTL of an earlier revision,
# with the job of the placed engine's proof less its hold on test_mode, which this netlist has no
# scan to need. Only exit 0 is a proof.
ENGINE_RTL_BASE ?= HEAD
ENGINE_RTL_EQUIV := $(ENGINE_SLOTS_DIR)/equiv
ENGINE_RTL_LIBRARIES := $(FLOW_HOME)/platforms/asap7/lib/NLDM

engine-rtl-equiv:
	rm -rf $(ENGINE_RTL_EQUIV) && mkdir -p $(ENGINE_RTL_EQUIV)/base $(ENGINE_RTL_EQUIV)/in
	git rev-parse --verify "$(ENGINE_RTL_BASE)^{commit}" > $(ENGINE_RTL_EQUIV)/base.txt
	for file in $(ENGINE_SLOTS_RTL); do \
	    git show "$(ENGINE_RTL_BASE):$$file" > $(ENGINE_RTL_EQUIV)/base/$$(basename $$file) || exit 1; \
	done
	gatesyn ref --top lookup_engine --lib $(ENGINE_RTL_LIBRARIES)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32,--lib $(ENGINE_RTL_LIBRARIES)/$(macro).lib) \
	    --findings $(ENGINE_RTL_EQUIV)/findings.txt -o $(ENGINE_RTL_EQUIV)/in/reference.v \
	    $(addprefix $(ENGINE_RTL_EQUIV)/base/,$(notdir $(ENGINE_SLOTS_RTL))) > $(ENGINE_RTL_EQUIV)/reference.log 2>&1
	@! grep -Ev '^(wire|memory|module|box|file|warning|x Index) ' $(ENGINE_RTL_EQUIV)/findings.txt || \
	    { echo "unexpected findings in the reference"; exit 1; }
	gatesyn tools/synth.tcl top=lookup_engine sdc=constraints/lookup_engine.sdc out=$(ENGINE_RTL_EQUIV)/synth \
	    "files=$(ENGINE_SLOTS_RTL)" threads=4 > $(ENGINE_RTL_EQUIV)/synth.log 2>&1 || \
	    { tail -n 20 $(ENGINE_RTL_EQUIV)/synth.log; exit 1; }
	cp $(ENGINE_RTL_EQUIV)/synth/lookup_engine.v $(ENGINE_RTL_EQUIV)/in/lookup_engine.v
	sed -e 's|$$FLOW_HOME|$(FLOW_HOME)|' -e "s|\.\./synth/stages|$$(readlink -f $(ENGINE_RTL_EQUIV))/synth/stages|" \
	    -e 's|^constants: .*|constants: {scan_en: 0}|' -e 's|^threads: .*|threads: 4|' \
	    tools/eqcheck_engine.yaml > $(ENGINE_RTL_EQUIV)/job.yaml
	cd "$$(readlink -f $(ENGINE_RTL_EQUIV))" && { \
	    timeout 1800 eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict:' run.log || tail -n 5 run.log; exit $$status; }
