SHELL = /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
-include tools/sim.mk
include flow/slice/slice.mk
include flow/top/top.mk
include flow/common/own_checks.mk
include tools/eco.mk
include tools/views.mk
include flow/common/handoff.mk
include formal/formal.mk

# the proofs of the op issue and the op queues are in formal/formal.mk (make formal)
.PHONY: check model signoff release views views-cases reference-model lock-bench-slice lock-bench-top mutants-slice mutants-top clean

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

# hand-off views of both revisions, a folder each named by its core clock in MHz, with one folder a level;
# the extraction has one rule set, so every corner's parasitics are the same file
HANDOFF = build/handoff
HANDOFF_REVISIONS = 850 880
HANDOFF_CORNERS = slow fast typical

# revision, slice layout, slice views, stand-alone constraints, top layout, top views
handoff_copy = \
  mkdir -p $(HANDOFF)/$(1)/lde_slice $(HANDOFF)/$(1)/lde_top && \
  cp $(2)/lde_slice.gds $(2)/lde_slice.v $(2)/lde_slice.def $(3)/lde_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(3)/lde_slice_$(corner).lib) \
    $(4)/lde_slice_func.sdc $(4)/lde_slice_shift.sdc $(HANDOFF)/$(1)/lde_slice/ && \
  $(foreach corner,$(HANDOFF_CORNERS),cp $(2)/lde_slice.spef $(HANDOFF)/$(1)/lde_slice/lde_slice_$(corner).spef &&) \
  cp $(5).gds $(5).v $(5).def $(6)/lde_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(6)/lde_top_$(corner).lib) \
    $(4)/lde_top_func.sdc $(4)/lde_top_shift.sdc $(HANDOFF)/$(1)/lde_top/ && \
  $(foreach corner,$(HANDOFF_CORNERS),cp $(5).spef $(HANDOFF)/$(1)/lde_top/lde_top_$(corner).spef &&) true

views: slice-layout top-final eco top-views handoff-sdc
	rm -rf $(HANDOFF)
	$(call handoff_copy,850,$(SLICE_FINAL),$(SLICE_ABSTRACT),$(HANDOFF_SDC_BUILD)/850/sdc,$(TOP_FINAL),$(VIEWS_BUILD)/850/top)
	$(call handoff_copy,880,$(ECO_SLICE_FINAL),$(ECO_SLICE_ABSTRACT),$(HANDOFF_SDC_BUILD)/880/sdc,$(ECO_TOP_FINAL)/lde_top,$(VIEWS_BUILD)/880/top)
	$(PYTHON) scripts/check_views.py --handoff $(HANDOFF) $(foreach revision,$(HANDOFF_REVISIONS),--revision $(revision))

# the check must fail on a copy of the folder with one view removed, one emptied and the 880 MHz constraints unpatched,
# the read-back on a flat report with one figure 12 ps off and one missing, the comparison of the hand-off constraints
# on another reference pin, their writer on a budget inside another command, and their session alone on constraints
# that still source the helper
HANDOFF_CASE = build/handoff_case
HANDOFF_SDC_CASE = $(HANDOFF_CASE)_sdc

views-cases:
	rm -rf $(HANDOFF_CASE) $(HANDOFF_SDC_CASE)
	cp -rl $(HANDOFF) $(HANDOFF_CASE)
	rm $(HANDOFF_CASE)/850/lde_top/lde_top_fast.lib
	rm $(HANDOFF_CASE)/880/lde_slice/lde_slice.lef && touch $(HANDOFF_CASE)/880/lde_slice/lde_slice.lef
	rm $(HANDOFF_CASE)/880/lde_top/lde_top_func.sdc && cp constraints/lde_top_func.sdc $(HANDOFF_CASE)/880/lde_top/
	if $(PYTHON) scripts/check_views.py --handoff $(HANDOFF_CASE) $(foreach revision,$(HANDOFF_REVISIONS),--revision $(revision)) \
	  > $(HANDOFF_CASE).log; then echo "views-cases: the damaged folder passed"; exit 1; fi
	@for fault in "lde_top_fast.lib: missing" "lde_slice.lef: empty" "lde_top_func.sdc: core period 1176 ps" \
	  "lde_top_func.sdc: sources /opt/signoff" "lde_top_func.sdc: calls at_mean_arrival"; do \
	  grep -q "$$fault" $(HANDOFF_CASE).log || { echo "views-cases: no '$$fault' in $(HANDOFF_CASE).log"; exit 1; }; \
	done
	grep FAIL $(HANDOFF_CASE).log
	if $(PYTHON) scripts/view_timing.py --revision case --corner slow --view tests/cases/views/view.txt \
	  --flat tests/cases/views/flat_apart.txt > $(HANDOFF_CASE)_timing.log; then \
	  echo "views-cases: the read-back passed a figure 12 ps off"; exit 1; fi
	@for fault in "rtx_data latest .* FAIL over" "ahb_hrdata earliest only in the view"; do \
	  grep -q "$$fault" $(HANDOFF_CASE)_timing.log || { echo "views-cases: no '$$fault' in $(HANDOFF_CASE)_timing.log"; exit 1; }; \
	done
	grep FAIL $(HANDOFF_CASE)_timing.log
	mkdir -p $(HANDOFF_SDC_CASE)
	sed -f tests/cases/views/other_reference_pin.sed $(HANDOFF_SDC_BUILD)/850/sdc/lde_slice_func.sdc \
	  > $(HANDOFF_SDC_CASE)/lde_slice_func.sdc
	@if cmp -s $(HANDOFF_SDC_BUILD)/850/sdc/lde_slice_func.sdc $(HANDOFF_SDC_CASE)/lde_slice_func.sdc; then \
	  echo "views-cases: tests/cases/views/other_reference_pin.sed changed nothing"; exit 1; fi
	@$(call handoff_session,850,lde_slice) HANDOFF_SDC=$(HANDOFF_SDC_CASE)/lde_slice_func.sdc \
	  HANDOFF_REPORT=$(HANDOFF_SDC_CASE)/lde_slice_func_handoff.txt $(HANDOFF_SDC_RUN) \
	  > $(HANDOFF_SDC_CASE)/lde_slice_func_handoff.log 2>&1 || (tail -20 $(HANDOFF_SDC_CASE)/lde_slice_func_handoff.log; exit 1)
	if $(PYTHON) scripts/compare_handoff_sdc.py --name "case 850 lde_slice func" \
	  --helper $(HANDOFF_SDC_BUILD)/850/sdc/lde_slice_func_helper.txt --alone $(HANDOFF_SDC_CASE)/lde_slice_func_handoff.txt \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),--corner $(corner)) > $(HANDOFF_SDC_CASE)/compare.txt; then \
	  echo "views-cases: constraints with another reference pin passed"; exit 1; fi
	grep -q "port paths differ" $(HANDOFF_SDC_CASE)/compare.txt || (cat $(HANDOFF_SDC_CASE)/compare.txt; exit 1)
	grep "FAIL" $(HANDOFF_SDC_CASE)/compare.txt | tail -4
	@if $(call handoff_session,850,lde_slice) HANDOFF_SDC=tests/cases/views/inline_budget.sdc \
	  HANDOFF_OUT=$(HANDOFF_SDC_CASE)/inline_budget.sdc HANDOFF_REPORT=$(HANDOFF_SDC_CASE)/inline_budget.txt \
	  $(HANDOFF_SDC_RUN) > $(HANDOFF_SDC_CASE)/inline_budget.log 2>&1; then \
	  echo "views-cases: a budget inside another command was written"; exit 1; fi
	grep "HANDOFF FAIL .*cannot be written without the helper" $(HANDOFF_SDC_CASE)/inline_budget.log
	@if $(call handoff_session,850,lde_slice) HANDOFF_SDC=constraints/lde_slice_func.sdc \
	  HANDOFF_REPORT=$(HANDOFF_SDC_CASE)/helper_left.txt $(HANDOFF_SDC_RUN) > $(HANDOFF_SDC_CASE)/helper_left.log 2>&1; then \
	  echo "views-cases: constraints that source the helper passed as hand-off constraints"; exit 1; fi
	grep "HANDOFF FAIL .*needs the helper" $(HANDOFF_SDC_CASE)/helper_left.log

# protocol models, outside the landing checks
model:
	$(MAKE) -C model model

clean:
	rm -rf build/*
