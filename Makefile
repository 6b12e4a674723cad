SHELL = /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
-include tools/sim.mk
include flow/slice/slice.mk
include flow/top/top.mk
include flow/common/own_checks.mk
include tools/eco.mk

.PHONY: check model signoff release views reference-model lock-bench-slice lock-bench-top mutants-slice mutants-top clean

# the checks that every landing must pass
check:
	$(PYTHON) scripts/run_checks.py

# reference model of the specification
reference-model:
	$(PYTHON) -m pytest -q model/ref

# function checks and coverage of each level, on their own output folders
lock-bench-slice:
	$(SIGNOFF) run signoff/lde_slice.toml --only lock,design,bench,coverage --out build/signoff/slice_bench

lock-bench-top:
	$(SIGNOFF) run signoff/lde_top.toml --only lock,design,bench,coverage --out build/signoff/top_bench

# mutants of each level against the testbench
MUTANT_JOBS = 4

mutants-slice:
	$(SIGNOFF) run signoff/lde_slice.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/check_slice_mutants

mutants-top:
	$(SIGNOFF) run signoff/lde_top.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/check_top_mutants

# every level from RTL to GDS, the 880 MHz rounds, the whole sign-off of each level in both revisions, then the
# project's own checks of both revisions and the cases of the own checks and the rounds
signoff: slice-layout top-final eco
	runs=0; $(MAKE) -k -j 2 signoff-runs || runs=1; \
	checks=0; $(MAKE) -k own-checks own-checks-cases eco-cases || checks=1; \
	test $$runs = 0 -a $$checks = 0

# the same with the release bars, then the hand-off views
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) views

# slice runs of both revisions side by side, then the top runs
# A top's run starts only once its own slice's run has passed, because the top's levels check and its IR drop read
# that run. Each run logs beside its folder, since a run empties its folder first.
SIGNOFF_JOBS = 7
SIGNOFF_FLAGS =
SIGNOFF_RUNS = lde_slice lde_slice_880 lde_top lde_top_880
SIGNOFF_RUN_TARGETS = $(addprefix signoff-run-,$(SIGNOFF_RUNS))

.PHONY: signoff-runs $(SIGNOFF_RUN_TARGETS)

signoff-runs: $(SIGNOFF_RUN_TARGETS)

signoff-run-lde_top: signoff-run-lde_slice

signoff-run-lde_top_880: signoff-run-lde_slice_880

$(SIGNOFF_RUN_TARGETS): signoff-run-%:
	@mkdir -p build/signoff
	@echo "$*: sign-off run started $$(date +%H:%M), log build/signoff/$*.log"
	@$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$* \
	  > build/signoff/$*.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|OPEN|ERROR|SIGNOFF)' build/signoff/$*.log | sed 's/^/$*: /'; \
	  echo "$*: ended $$(date +%H:%M), exit $$status"; exit $$status

# hand-off views of each level
HANDOFF = build/handoff

views: slice-layout top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lde_slice $(HANDOFF)/lde_top
	cp $(SLICE_FINAL)/lde_slice.gds $(SLICE_FINAL)/lde_slice.v $(SLICE_FINAL)/lde_slice.def $(HANDOFF)/lde_slice/
	cp $(SLICE_ABSTRACT)/lde_slice.lef $(SLICE_ABSTRACT)/lde_slice_*.lib $(HANDOFF)/lde_slice/
	cp $(SLICE_FINAL)/*.spef constraints/lde_slice_*.sdc $(HANDOFF)/lde_slice/
	cp $(TOP_FINAL).gds $(TOP_FINAL).v $(TOP_FINAL).def $(TOP_FINAL)*.spef constraints/lde_top_*.sdc $(HANDOFF)/lde_top/
	ls $(HANDOFF)/*

# protocol models, outside the landing checks
model:
	$(MAKE) -C model model

clean:
	rm -rf build/*
