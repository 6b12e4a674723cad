# slice under its input contract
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

FORMAL_SLICE_PROOFS = lemma order opens queue merge latency

# The result spacing proof takes about half an hour, so it stays out of formal-slice. Its expected failures and
# covers are quick and stay in.
FORMAL_SLICE_LONG_PROOFS = spacing

# result spacing, each expected to fail only on its own bound one step tighter than the proven one
FORMAL_SLICE_SPACING_BELOW = shortest_below run_below eight_below alone_below pair_below

.PHONY: formal-slice $(addprefix formal-slice-,$(FORMAL_SLICE_PROOFS) $(FORMAL_SLICE_LONG_PROOFS) fill_below \
  no_spacing cover merge_cover merge_free_scan latency_below $(FORMAL_SLICE_SPACING_BELOW) spacing_cover)

formal-slice: $(addprefix formal-slice-,$(FORMAL_SLICE_PROOFS) fill_below cover merge_cover merge_free_scan \
  latency_below $(FORMAL_SLICE_SPACING_BELOW) spacing_cover)

$(addprefix formal-slice-,$(FORMAL_SLICE_PROOFS) $(FORMAL_SLICE_LONG_PROOFS)): formal-slice-%: $(FORMAL_SLICE_FILES)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,$*)
	grep -E 'summary: Elapsed clock time|DONE' $(FORMAL_SLICE_DIR)/$*.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/$*.log
	grep -q '^PASS' $(FORMAL_SLICE_DIR)/$*/status

# An expected failure passes only if every failed assertion in the summary is the one named.
FORMAL_SLICE_ONLY_FAIL = test -n "$$(grep 'summary: *failed assertion' $(1))" && \
                         ! grep 'summary: *failed assertion' $(1) | grep -qv " at .*$(2):$(3)\."

# expected to fail, and only on the fill bound one below the proven one
formal-slice-fill_below: $(FORMAL_SLICE_FILES)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,fill_below)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE' $(FORMAL_SLICE_DIR)/fill_below.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/fill_below.log
	grep -q '^FAIL' $(FORMAL_SLICE_DIR)/fill_below/status
	line=$$(grep -n "assert (fifo_count <= 3'(LIMIT))" formal/slice/links_queue.sv | cut -d: -f1); \
	  test $$(echo $$line | wc -w) -eq 1 && \
	  $(call FORMAL_SLICE_ONLY_FAIL,$(FORMAL_SLICE_DIR)/fill_below.log,links_queue.sv,$$line)

# expected to fail, and only on the result merge assertion, with the contract's scan rules taken out
formal-slice-merge_free_scan: $(FORMAL_SLICE_FILES)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,merge_free_scan)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE' $(FORMAL_SLICE_DIR)/merge_free_scan.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/merge_free_scan.log
	grep -q '^FAIL' $(FORMAL_SLICE_DIR)/merge_free_scan/status
	line=$$(grep -n "assert (!(res_count != 3'd0 && bank_res_valid\[0\]))" formal/slice/links_merge.sv | cut -d: -f1); \
	  test $$(echo $$line | wc -w) -eq 1 && \
	  $(call FORMAL_SLICE_ONLY_FAIL,$(FORMAL_SLICE_DIR)/merge_free_scan.log,links_merge.sv,$$line)

# expected to fail, and only on the latency bound one below the proven one
formal-slice-latency_below: $(FORMAL_SLICE_FILES)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,latency_below)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE' $(FORMAL_SLICE_DIR)/latency_below.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/latency_below.log
	grep -q '^FAIL' $(FORMAL_SLICE_DIR)/latency_below/status
	line=$$(grep -n "assert (age\[b\]\[i\] <= AGE_W'(LIMIT))" formal/slice/links_latency.sv | cut -d: -f1); \
	  test $$(echo $$line | wc -w) -eq 1 && \
	  $(call FORMAL_SLICE_ONLY_FAIL,$(FORMAL_SLICE_DIR)/latency_below.log,links_latency.sv,$$line)

shortest_below_LINE = assert (pending_count[res_bank] > young[res_bank]);
run_below_LINE = assert (!(res_valid && recent_results[RUN-1:0] == '1));
eight_below_LINE = assert (eight <= 4'(EIGHT));
alone_below_LINE = assert (pending_age[b][i] <= 4'(ALONE));
pair_below_LINE = assert (!(res_valid && recent_results[1:0] == 2'b11

$(addprefix formal-slice-,$(FORMAL_SLICE_SPACING_BELOW)): formal-slice-%: $(FORMAL_SLICE_FILES)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,$*)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE' $(FORMAL_SLICE_DIR)/$*.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/$*.log
	grep -q '^FAIL' $(FORMAL_SLICE_DIR)/$*/status
	line=$$(grep -nF "$($*_LINE)" formal/slice/links_spacing.sv | cut -d: -f1); \
	  test $$(echo $$line | wc -w) -eq 1 && \
	  $(call FORMAL_SLICE_ONLY_FAIL,$(FORMAL_SLICE_DIR)/$*.log,links_spacing.sv,$$line)

# Contract without the open spacing of a stamp bank. The line is blanked rather than deleted, since the job file
# selects the contract's rules by line number.
FORMAL_SLICE_NO_SPACING = $(FORMAL_SLICE_DIR)/lde_op_contract_no_spacing.sv

$(FORMAL_SLICE_NO_SPACING): rtl/slice/lde_op_contract.sv
	mkdir -p $(@D)
	test $$(grep -c 'last_open_bank == op_bank' $<) -eq 1
	sed 's/.*last_open_bank == op_bank.*//' $< > $@.tmp
	test $$(grep -c 'assert' $@.tmp) -eq $$(( $$(grep -c 'assert' $<) - 1 ))
	test $$(wc -l < $@.tmp) -eq $$(wc -l < $<)
	mv $@.tmp $@

# expected to fail, and only on the fill bound of the queue job
formal-slice-no_spacing: $(FORMAL_SLICE_FILES) $(FORMAL_SLICE_NO_SPACING)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,no_spacing)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE' $(FORMAL_SLICE_DIR)/no_spacing.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/no_spacing.log
	grep -q '^FAIL' $(FORMAL_SLICE_DIR)/no_spacing/status
	line=$$(grep -n "assert (fifo_count <= 3'(LIMIT))" formal/slice/links_queue.sv | cut -d: -f1); \
	  test $$(echo $$line | wc -w) -eq 1 && \
	  $(call FORMAL_SLICE_ONLY_FAIL,$(FORMAL_SLICE_DIR)/no_spacing.log,links_queue.sv,$$line)

# every cover must be reached
$(addprefix formal-slice-,cover merge_cover spacing_cover): formal-slice-%: $(FORMAL_SLICE_FILES)
	mkdir -p $(FORMAL_SLICE_DIR)
	$(call FORMAL_SLICE_RUN,$*)
	grep -E 'summary: Elapsed clock time|Reached cover|Unreached cover|DONE' $(FORMAL_SLICE_DIR)/$*.log
	grep -qx 'sby exit 0' $(FORMAL_SLICE_DIR)/$*.log
	grep -q '^PASS' $(FORMAL_SLICE_DIR)/$*/status
