# unbounded proofs of the slice's assertions under its input contract, the op queue's largest fill, two runs that
# must fail, and covers of the result merge and the op queue
# make formal-slice | formal-slice-<job>

FORMAL_BUILD ?= build/formal
FORMAL_SLICE_DIR = $(FORMAL_BUILD)/slice
FORMAL_SLICE_SBY = formal/slice/slice.sby
FORMAL_SLICE_TIMEOUT ?= 3900
FORMAL_SLICE_FILES = $(FORMAL_SLICE_SBY) $(wildcard formal/slice/*.sv) $(wildcard formal/stubs/*) rtl/lde_pkg.sv \
                     $(wildcard rtl/slice/*.sv)

# sby -j 1 runs one solver process, and abc pdr and yices are single-threaded. The job file limits each job to
# 3,600 s, and the outer limit stops a process that hangs.
FORMAL_SLICE_RUN = LDE_ROOT=$(CURDIR) LDE_SLICE_BUILD=$(abspath $(FORMAL_SLICE_DIR)) timeout $(FORMAL_SLICE_TIMEOUT) \
                   sby -f -j 1 -d $(FORMAL_SLICE_DIR)/$(1) $(FORMAL_SLICE_SBY) $(1) \
                   > $(FORMAL_SLICE_DIR)/$(1).log 2>&1; echo "sby exit $$?" >> $(FORMAL_SLICE_DIR)/$(1).log

FORMAL_SLICE_PROOFS = lemma queue

.PHONY: formal-slice $(addprefix formal-slice-,$(FORMAL_SLICE_PROOFS) fill_below no_spacing cover)

formal-slice: $(addprefix formal-slice-,$(FORMAL_SLICE_PROOFS) fill_below no_spacing cover)

$(addprefix formal-slice-,$(FORMAL_SLICE_PROOFS)): formal-slice-%: $(FORMAL_SLICE_FILES)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,$*)
	grep -E 'summary: Elapsed clock time|DONE' $(FORMAL_SLICE_DIR)/$*.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/$*.log
	grep -q '^PASS' $(FORMAL_SLICE_DIR)/$*/status

# expected to fail, and only on the fill bound one below the proven one
formal-slice-fill_below: $(FORMAL_SLICE_FILES)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,fill_below)
	grep -E 'summary: Elapsed clock time|Assert failed|DONE' $(FORMAL_SLICE_DIR)/fill_below.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/fill_below.log
	grep -q '^FAIL' $(FORMAL_SLICE_DIR)/fill_below/status
	line=$$(grep -n "fifo_count <= 3'(LIMIT)" formal/slice/lde_slice_formal.sv | cut -d: -f1); \
	  grep -q "Assert failed in .*lde_slice_formal.sv:$$line\." $(FORMAL_SLICE_DIR)/fill_below.log

# contract without the open spacing of a stamp bank
FORMAL_SLICE_NO_SPACING = $(FORMAL_SLICE_DIR)/lde_op_contract_no_spacing.sv

$(FORMAL_SLICE_NO_SPACING): rtl/slice/lde_op_contract.sv
	mkdir -p $(@D)
	test $$(grep -c 'last_open_bank == op_bank' $<) -eq 1
	sed '/last_open_bank == op_bank/d' $< > $@.tmp
	test $$(grep -c 'assert' $@.tmp) -eq $$(( $$(grep -c 'assert' $<) - 1 ))
	mv $@.tmp $@

# expected to fail, and only on the op queue's overflow assertion
formal-slice-no_spacing: $(FORMAL_SLICE_FILES) $(FORMAL_SLICE_NO_SPACING)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,no_spacing)
	grep -E 'summary: Elapsed clock time|Assert failed|DONE' $(FORMAL_SLICE_DIR)/no_spacing.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/no_spacing.log
	grep -q '^FAIL' $(FORMAL_SLICE_DIR)/no_spacing/status
	line=$$(grep -n 'fifo_count == 3.(FIFO_DEPTH)' rtl/slice/lde_slice_bank.sv | cut -d: -f1); \
	  grep -q "Assert failed in .*lde_slice_bank.sv:$$line\." $(FORMAL_SLICE_DIR)/no_spacing.log

# every cover must be reached
formal-slice-cover: $(FORMAL_SLICE_FILES)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,cover)
	grep -E 'summary: Elapsed clock time|Reached cover|Unreached cover|DONE' $(FORMAL_SLICE_DIR)/cover.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/cover.log
	grep -q '^PASS' $(FORMAL_SLICE_DIR)/cover/status
