.DEFAULT_GOAL := all
SHELL := /bin/bash

# build/ links to a cache folder in a developer's checkout and is a plain folder elsewhere
ifneq ($(shell test -d build || mkdir build && echo ready),ready)
$(error build/ is missing and cannot be made)
endif

# Tracked files get back the times at which the build folder first saw their content, so that a
# checkout laid anew redoes only the stages whose inputs changed.
ifeq ($(MAKELEVEL),0)
restore_errors := $(shell python3 scripts/restore_mtimes.py 2>&1 || echo failed)
$(if $(restore_errors),$(error restoring file times: $(restore_errors)))
endif

include $(sort $(wildcard tools/*.mk))

.PHONY: all signoff ci test

# hand-off views of both levels and the flat timing across them, under build/handoff
all: handoff flat-timing

# steps
# $(call step,NAME,COMMAND,NEEDED,KEY) runs COMMAND into STEP_DIR/NAME.log and writes pass, open
# or fail to STEP_DIR/NAME.result. A step whose NEEDED steps did not pass fails without running.
# With a KEY, a failure that signoff/pending lists under it is open, and a pass that is still
# listed fails, because the row has to go.
STEP_DIR := build/ci
STEP_SECONDS := 4800
comma := ,

define step
@mkdir -p $(STEP_DIR); start=$$SECONDS; log=$(STEP_DIR)/$(1).log; result=pass; ran=no; \
for needed in $(3); do \
    grep -qsx 'pass\|open' $(STEP_DIR)/$$needed.result || { result=fail; echo "not run: $$needed did not pass" >> $$log; }; \
done; \
if [ $$result = pass ]; then \
    ran=yes; \
    timeout -k 60 $(STEP_SECONDS) bash -o pipefail -c '$(subst ','\'',$(2))' > $$log 2>&1 < /dev/null || { \
        status=$$?; result=fail; case $$status in 124|137) echo "stopped after $(STEP_SECONDS) s" >> $$log;; esac; }; \
fi; \
if [ -n "$(4)" ] && [ $$ran = yes ] && grep -qs '^$(4)[[:space:]]' signoff/pending; then \
    if [ $$result = fail ]; then result=open; \
    else result=fail; echo "passed, but signoff/pending still lists $(4)" >> $$log; fi; \
fi; \
echo $$result > $(STEP_DIR)/$(1).result; \
printf '%-16s %-4s %5d s\n' '$(1)' $$result $$((SECONDS - start)); \
if [ $$result = fail ]; then tail -n 15 $$log | sed 's/^/    /'; fi
endef

# a run of the sign-off command passes on exit 0 with PASS, PARTIAL or OPEN as its last line
verdict = signoff run $(1) | awk '{ print; last = $$0 } END { exit last !~ /^SIGNOFF (PASS|PARTIAL|OPEN) / }'

# a whole run passes only with SIGNOFF PASS
whole_verdict = signoff run $(1) | awk '{ print; last = $$0 } END { exit last !~ /^SIGNOFF PASS / }'

define summary
passed=0; failed=0; \
for name in $(2); do \
    if grep -qsx 'pass\|open' $(1)/$$name.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
done; \
echo "$$passed passed, $$failed failed" | tee $(1)/summary; \
[ $$failed -eq 0 ]
endef

# whole sign-off
# Both levels are built to GDS first, the engine's whole run then goes beside the top's build,
# and the project's checks follow the top's whole run. The command's runs take most of the
# machine's memory, so they queue on a lock where the shared cache folder exists.
# SIGNOFF_FLAGS=--release gives the whole runs the release bars.
ENGINE_SIGNOFF_CORES := 10
TOP_SIGNOFF_CORES := 14
SIGNOFF_FLAGS :=
SIGNOFF_QUEUE := $(if $(wildcard /var/cache/machias/.),flock /var/cache/machias/signoff.lock)
PROJECT_CHECKS := engine-check engine-vt engine-final-vt engine-scan engine-layers top-check top-final-vt top-scan \
    top-clocks sim flat-timing xcheck-netlists engine-slots ring-node
SIGNOFF_STEPS := engine-build engine engine-g1125 top-build top top-g1125 $(PROJECT_CHECKS)

signoff:
	@rm -rf build/checks && mkdir -p build/checks
	@$(MAKE) --no-print-directory -j 2 STEP_DIR=build/checks STEP_SECONDS=14400 signoff-steps; \
	$(call summary,build/checks,$(SIGNOFF_STEPS))

signoff-steps: $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff-engine-build:
	$(call step,engine-build,$(MAKE) --no-print-directory engine-final engine-views)

signoff-engine: signoff-engine-build
	$(call step,engine,$(SIGNOFF_QUEUE) $(call whole_verdict,signoff/lookup_engine.toml -j $(ENGINE_SIGNOFF_CORES) $(SIGNOFF_FLAGS)),engine-build)

# the same layout against the 1.125 GHz grade's limits; a grade that signoff/pending lists as open
# (key engine-g1125 or top-g1125) is open, not failed
signoff-engine-g1125: signoff-engine
	$(call step,engine-g1125,$(SIGNOFF_QUEUE) $(call whole_verdict,signoff/lookup_engine-g1125.toml -j $(ENGINE_SIGNOFF_CORES) $(SIGNOFF_FLAGS)),engine-build,engine-g1125)

signoff-top-build: signoff-engine-build
	$(call step,top-build,$(MAKE) --no-print-directory top-final top-gds handoff,engine-build)

signoff-top: signoff-engine signoff-top-build
	$(call step,top,$(SIGNOFF_QUEUE) $(call whole_verdict,signoff/machias.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_FLAGS)),top-build,top)

.PHONY: signoff-steps $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff-top-g1125: signoff-engine-g1125 signoff-top
	$(call step,top-g1125,$(SIGNOFF_QUEUE) $(call whole_verdict,signoff/machias-g1125.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_FLAGS)),top-build,top-g1125)

# the checks follow the whole runs, two at a time
$(addprefix signoff-,$(PROJECT_CHECKS)): signoff-%: signoff-top signoff-top-g1125
	$(call step,$*,$(MAKE) --no-print-directory $*,,$*)

# continuous integration
# The engine's flow runs to its placed database, the last stage before the clock tree, and the
# proof takes that database's netlist. Both levels' function checks (bench, coverage and mutants)
# take longest, so they start first with 6 cores each, and the flow and the early runs share the
# other three.
ENGINE_PLACED := build/lookup_engine/3_3_placed
CI_STEPS := lock engine-function top-function engine-place engine-equiv engine-early engine-check \
    top-synth top-early engine-slots ring-node

ci:
	@rm -rf build/ci && mkdir -p build/ci
	@$(MAKE) --no-print-directory --output-sync=target -j 6 STEP_DIR=build/ci ci-steps; \
	$(call summary,build/ci,$(CI_STEPS))

ci-steps: $(addprefix ci-,$(CI_STEPS))

test: ci

.PHONY: ci-steps $(addprefix ci-,$(CI_STEPS))

ci-lock:
	$(call step,lock,signoff lock)

CI_FUNCTION := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants

ci-engine-function: | ci-lock
	$(call step,engine-function,$(call verdict,signoff/lookup_engine.toml --only $(CI_FUNCTION) -j 6 --out build/ci/engine_function))

ci-top-function: | ci-lock
	$(call step,top-function,$(call verdict,signoff/machias.toml --only $(CI_FUNCTION) -j 6 --out build/ci/top_function))

ci-engine-place: | ci-lock
	$(call step,engine-place,$(MAKE) --no-print-directory engine-place)

ci-engine-equiv: ci-engine-place
	$(call step,engine-equiv,$(MAKE) --no-print-directory engine-equiv,engine-place)

ci-engine-early: ci-engine-place
	$(call step,engine-early,$(call verdict,signoff/lookup_engine.toml --early $(ENGINE_PLACED).def -j 2 --out build/ci/engine_early),engine-place)

ci-engine-check: ci-engine-place
	$(call step,engine-check,$(MAKE) --no-print-directory engine-check,engine-place,engine-check)

# the engine's short bench at three, four, five and six slots a leaf
ci-engine-slots: | ci-lock
	$(call step,engine-slots,$(MAKE) --no-print-directory engine-slots)

ci-ring-node: | ci-lock
	$(call step,ring-node,$(MAKE) --no-print-directory ring-node)

ci-top-synth: | ci-engine-early
	$(call step,top-synth,$(MAKE) --no-print-directory ci-top-netlist)

ci-top-early: ci-top-synth
	$(call step,top-early,$(call verdict,signoff/machias.toml --early build/ci/machias/synth/machias.v -j 2 --out build/ci/top_early),top-synth)
