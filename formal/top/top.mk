# top against the slice's input contract
# make formal-top | formal-top-proof | formal-top-proof_count | formal-top-proof_scan | formal-top-proof_open |
# formal-top-nospace

FORMAL_BUILD ?= build/formal
FORMAL_TOP_DIR = $(FORMAL_BUILD)/top
FORMAL_TOP_SBY = formal/top/top.sby
FORMAL_TOP_FILES = $(FORMAL_TOP_SBY) $(wildcard formal/top/*.sv) rtl/lde_pkg.sv $(wildcard rtl/lib/*.sv) \
                   rtl/slice/lde_op_contract.sv $(wildcard rtl/top/*.sv)

# sby stops the proof after an hour and the failing job after ten minutes, and timeout stops a job that hangs
# past that. One solver process a job.
FORMAL_TOP_RUN = LDE_ROOT=$(CURDIR) timeout 4000 sby -f -j 1 -d $(FORMAL_TOP_DIR)/$(1) $(FORMAL_TOP_SBY) $(1) \
                 > $(FORMAL_TOP_DIR)/$(1).log 2>&1; echo "sby exit $$?" >> $(FORMAL_TOP_DIR)/$(1).log

# the contract's assertions in three groups, each with the links that make it inductive
FORMAL_TOP_PROOFS = proof_count proof_scan proof_open

.PHONY: formal-top formal-top-proof formal-top-nospace $(FORMAL_TOP_PROOFS:%=formal-top-%)

formal-top: formal-top-proof formal-top-nospace

formal-top-proof: $(FORMAL_TOP_PROOFS:%=formal-top-%)

$(FORMAL_TOP_PROOFS:%=formal-top-%): formal-top-%: $(FORMAL_TOP_FILES)
	mkdir -p $(FORMAL_TOP_DIR)
	$(call FORMAL_TOP_RUN,$*)
	grep -E 'summary: Elapsed clock time|DONE|sby exit' $(FORMAL_TOP_DIR)/$*.log
	grep -qx 'sby exit 0' $(FORMAL_TOP_DIR)/$*.log
	grep -q '^PASS' $(FORMAL_TOP_DIR)/$*/status

# copy of the context controller without the open spacing and its own spacing assertions
FORMAL_TOP_NOSPACE = $(FORMAL_TOP_DIR)/nospace_src/lde_ctx_ctrl.sv

$(FORMAL_TOP_NOSPACE): rtl/top/lde_ctx_ctrl.sv tests/cases/remove_open_spacing.py
	mkdir -p $(@D)
	cp $< $@.tmp
	python3 tests/cases/remove_open_spacing.py $@.tmp
	! grep -q 'assert' $@.tmp
	mv $@.tmp $@

# expected to fail, and on the contract's open spacing
formal-top-nospace: $(FORMAL_TOP_FILES) $(FORMAL_TOP_NOSPACE)
	mkdir -p $(FORMAL_TOP_DIR)
	export LDE_NOSPACE=$(abspath $(dir $(FORMAL_TOP_NOSPACE))); $(call FORMAL_TOP_RUN,nospace)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE|sby exit' $(FORMAL_TOP_DIR)/nospace.log
	grep -qx 'sby exit 0' $(FORMAL_TOP_DIR)/nospace.log
	grep -q '^FAIL' $(FORMAL_TOP_DIR)/nospace/status
	line=$$(grep -n 'last_open_bank == op_bank' rtl/slice/lde_op_contract.sv | cut -d: -f1); \
	  grep -q "failed assertion .* at lde_op_contract.sv:$$line\." $(FORMAL_TOP_DIR)/nospace.log
