# equivalence of the placed engine with its RTL

# The proof takes the netlist of the placed database, the last stage of the flow that CI runs.
ENGINE_EQUIV_STAGE ?= 3_3_placed
ENGINE_EQUIV := build/lookup_engine/equiv_$(ENGINE_EQUIV_STAGE)
ENGINE_EQUIV_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/lookup_engine.json"))["files"])')
KIT_LIBRARIES := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MACROS := fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32

.PHONY: engine-equiv

engine-equiv: $(ENGINE_EQUIV)/equivalent

# The RTL instantiates the kit's clock gate, and the SRAMs stay boxes on both sides. The job lets
# an x of the reference take any value. Out-of-range reads of the key give such x, and so does the
# default that gatesyn ref writes for an if and else-if chain with no else: one such constant,
# the ring node's request_seen, whose write enable excludes that default. Any other finding, more
# than that one default, or more x constants than those 15 of release 2.2, stops here.
ENGINE_EQUIV_X_DEFAULTS := 1
ENGINE_EQUIV_X_CONSTANTS := 15

$(ENGINE_EQUIV)/in/reference.v: $(ENGINE_EQUIV_RTL) designs/lookup_engine.json
	mkdir -p $(@D)
	gatesyn ref --top lookup_engine --lib $(KIT_LIBRARIES)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    $(foreach macro,$(KIT_MACROS),--lib $(KIT_LIBRARIES)/$(macro).lib) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $@ $(ENGINE_EQUIV_RTL) > $(ENGINE_EQUIV)/reference.log 2>&1
	@! grep -Ev '^(wire|memory|module|box|file|warning|x Index|x Const) ' $(@D)/findings.txt || \
	    { echo "unexpected findings in the reference"; rm -f $@; exit 1; }
	@count=$$(awk '/[$$]pmux/ { pmux = 1 } pmux && /[.]A[(]1.bx[)]/ { n++ } /[)];/ { pmux = 0 } END { print n + 0 }' $@); \
	    all=$$(grep -o "1'bx" $@ | wc -l); \
	    if [ "$$count" -gt $(ENGINE_EQUIV_X_DEFAULTS) ] || [ "$$all" -gt $(ENGINE_EQUIV_X_CONSTANTS) ]; then \
	        echo "x constants in the reference: $$all, $$count of them defaults of if and else-if chains;" \
	            "at most $(ENGINE_EQUIV_X_CONSTANTS) and $(ENGINE_EQUIV_X_DEFAULTS)"; rm -f $@; exit 1; fi

$(ENGINE_EQUIV)/in/lookup_engine.v: build/lookup_engine/$(ENGINE_EQUIV_STAGE).odb tools/eqcheck_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ THREADS=2 laypnr -threads 2 -no_splash -exit tools/eqcheck_netlist.tcl \
	    > $(ENGINE_EQUIV)/netlist.log 2>&1

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the real folder with the inputs in in/. It found no relation between the registers with the
# synthesis stages named by a relative path, so that path is made absolute. Only exit 0 is a
# proof; 2 is no answer.
$(ENGINE_EQUIV)/equivalent: $(ENGINE_EQUIV)/in/reference.v $(ENGINE_EQUIV)/in/lookup_engine.v tools/eqcheck_engine.yaml
	rm -f $@
	sed -e 's|$$FLOW_HOME|$(FLOW_HOME)|' -e 's|\.\./synth/stages|$(realpath build/lookup_engine/synth/stages)|' \
	    tools/eqcheck_engine.yaml > $(ENGINE_EQUIV)/job.yaml
	cd "$$(readlink -f $(ENGINE_EQUIV))" && { \
	    timeout 1800 eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict:' run.log || tail -n 5 run.log; exit $$status; }
	touch $@
