# top against the slice's input contract
# make formal-top | formal-top-proof | formal-top-faults | formal-top-JOB for each proof and fault job
# make formal-top-fifo | formal-top-fifo_noalone | formal-top-fifo_real

FORMAL_BUILD ?= build/formal
FORMAL_TOP_DIR = $(FORMAL_BUILD)/top
FORMAL_TOP_SBY = formal/top/top.sby
FORMAL_TOP_FILES = $(FORMAL_TOP_SBY) $(wildcard formal/top/*.sv) rtl/lde_pkg.sv $(wildcard rtl/lib/*.sv) \
                   rtl/slice/lde_op_contract.sv $(wildcard rtl/top/*.sv)

# sby stops a proof after an hour and a fault job after ten minutes, and timeout stops a job that hangs
# past that. One solver process a job.
FORMAL_TOP_RUN = LDE_ROOT=$(CURDIR) timeout 4000 sby -f -j 1 -d $(FORMAL_TOP_DIR)/$(1) $(FORMAL_TOP_SBY) $(1) \
                 > $(FORMAL_TOP_DIR)/$(1).log 2>&1; echo "sby exit $$?" >> $(FORMAL_TOP_DIR)/$(1).log

# the contract's assertions in three groups, each with the links that make it inductive
FORMAL_TOP_PROOFS = proof_count proof_scan proof_open

# An open after the results of its connection, with no result FIFO pushed when full in an earlier cycle, is not yet
# decided, so it is left out of formal-top, and so is the stub slices' result timing, which only that job takes as
# given. The result FIFO's own assertion (proof_fifo, on a model that takes the pick's links of proof_flight as
# given) is not decided either.
FORMAL_TOP_OPEN_PROOFS = proof_timing proof_flight proof_fifo

# copies of the context controller with a fault, each of which must fail on the contract assertion that holds the
# text of its FAULT_LINE
FORMAL_TOP_FAULTS = nospace nobusy scanby2
nospace_FAULT_LINE = last_open_bank == op_bank
nobusy_FAULT_LINE = open_meets[op_bank]
scanby2_FAULT_LINE = op_kind == OP_SCAN && scan_gap

.PHONY: formal-top formal-top-proof formal-top-faults $(FORMAL_TOP_PROOFS:%=formal-top-%) \
        $(FORMAL_TOP_OPEN_PROOFS:%=formal-top-%) $(FORMAL_TOP_FAULTS:%=formal-top-%)

formal-top: formal-top-proof formal-top-faults

formal-top-proof: $(FORMAL_TOP_PROOFS:%=formal-top-%)

formal-top-faults: $(FORMAL_TOP_FAULTS:%=formal-top-%)

$(FORMAL_TOP_PROOFS:%=formal-top-%) $(FORMAL_TOP_OPEN_PROOFS:%=formal-top-%): formal-top-%: $(FORMAL_TOP_FILES)
	mkdir -p $(FORMAL_TOP_DIR)
	$(call FORMAL_TOP_RUN,$*)
	grep -E 'summary: Elapsed clock time|DONE|sby exit' $(FORMAL_TOP_DIR)/$*.log
	grep -qx 'sby exit 0' $(FORMAL_TOP_DIR)/$*.log
	grep -q '^PASS' $(FORMAL_TOP_DIR)/$*/status


# the same faulty copies as the testbench case
$(FORMAL_TOP_DIR)/%_src/lde_ctx_ctrl.sv: rtl/top/lde_ctx_ctrl.sv tests/cases/ctx_ctrl_faults.py
	mkdir -p $(@D)
	cp $< $@.tmp
	python3 tests/cases/ctx_ctrl_faults.py $* $@.tmp
	mv $@.tmp $@

$(FORMAL_TOP_FAULTS:%=formal-top-%): formal-top-%: $(FORMAL_TOP_FILES) $(FORMAL_TOP_DIR)/%_src/lde_ctx_ctrl.sv
	mkdir -p $(FORMAL_TOP_DIR)
	export LDE_COPY=$(abspath $(FORMAL_TOP_DIR)/$*_src); $(call FORMAL_TOP_RUN,$*)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE|sby exit' $(FORMAL_TOP_DIR)/$*.log
	grep -qx 'sby exit 0' $(FORMAL_TOP_DIR)/$*.log
	grep -q '^FAIL' $(FORMAL_TOP_DIR)/$*/status
	line=$$(grep -nF '$($*_FAULT_LINE)' rtl/slice/lde_op_contract.sv | cut -d: -f1); test -n "$$line"; \
	  grep -q "failed assertion .* at lde_op_contract.sv:$$line\." $(FORMAL_TOP_DIR)/$*.log


# Result FIFO search from a short context clearing, so that a trace reaches the ops within a BMC depth. The copies
# start the top's clearing, the contract's settle count and the slices' RAM clearing 8 cycles before their end,
# which keeps the frame phase, and change nothing else.
FORMAL_TOP_SHORT = $(FORMAL_TOP_DIR)/short_src

$(FORMAL_TOP_SHORT)/lde_ctx_ctrl.sv: rtl/top/lde_ctx_ctrl.sv
	mkdir -p $(@D)
	test $$(grep -c "^      init_addr <= '0;$$" $<) -eq 1
	sed "s/^      init_addr <= '0;$$/      init_addr <= 11'd2040;/" $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 1
	mv $@.tmp $@

$(FORMAL_TOP_SHORT)/lde_op_contract.sv: rtl/slice/lde_op_contract.sv
	mkdir -p $(@D)
	test $$(grep -c "^      settle <= '0;$$" $<) -eq 1
	sed "s/^      settle <= '0;$$/      settle <= 12'd2040;/" $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 1
	mv $@.tmp $@

$(FORMAL_TOP_SHORT)/lde_slice.sv: rtl/slice/lde_slice.sv
	mkdir -p $(@D)
	test $$(grep -c "^      init_addr <= '0;$$" $<) -eq 1
	sed "s/^      init_addr <= '0;$$/      init_addr <= 8'd248;/" $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 1
	mv $@.tmp $@

FORMAL_TOP_SHORT_FILES = $(addprefix $(FORMAL_TOP_SHORT)/,lde_ctx_ctrl.sv lde_op_contract.sv lde_slice.sv)

.PHONY: formal-top-fifo formal-top-fifo_noalone formal-top-fifo_real formal-top-fifo_cut_nolink formal-top-fifo_cut_cover formal-top-fifo_cut

# Stub slices with every proven slice fact, bounded, and the same without the fact of an op alone in its bank,
# which must fail on the FIFO's assertion alone.
formal-top-fifo: $(FORMAL_TOP_FILES) $(FORMAL_TOP_SHORT_FILES)
	mkdir -p $(FORMAL_TOP_DIR)
	export LDE_COPY=$(abspath $(FORMAL_TOP_SHORT)); $(call FORMAL_TOP_RUN,fifo)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE|sby exit' $(FORMAL_TOP_DIR)/fifo.log
	grep -qx 'sby exit 0' $(FORMAL_TOP_DIR)/fifo.log
	grep -q '^PASS' $(FORMAL_TOP_DIR)/fifo/status

formal-top-fifo_noalone: $(FORMAL_TOP_FILES) $(FORMAL_TOP_SHORT_FILES)
	mkdir -p $(FORMAL_TOP_DIR)
	export LDE_COPY=$(abspath $(FORMAL_TOP_SHORT)); $(call FORMAL_TOP_RUN,fifo_noalone)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE|sby exit' $(FORMAL_TOP_DIR)/fifo_noalone.log
	grep -qx 'sby exit 0' $(FORMAL_TOP_DIR)/fifo_noalone.log
	grep -q '^FAIL' $(FORMAL_TOP_DIR)/fifo_noalone/status
	line=$$(grep -n 'assert (!(push && !pop && valid == 2.b11));' rtl/top/lde_result_fifo.sv | cut -d: -f1); \
	  test $$(echo $$line | wc -w) -eq 1 && \
	  test -n "$$(grep 'summary: *failed assertion' $(FORMAL_TOP_DIR)/fifo_noalone.log)" && \
	  ! grep 'summary: *failed assertion' $(FORMAL_TOP_DIR)/fifo_noalone.log | grep -qv " at lde_result_fifo.sv:$$line\."

# the real slices with free RAM data, bounded
formal-top-fifo_real: $(FORMAL_TOP_FILES) $(FORMAL_TOP_SHORT_FILES) $(wildcard rtl/slice/*.sv) \
                      $(wildcard formal/stubs/*)
	mkdir -p $(FORMAL_TOP_DIR)
	export LDE_COPY=$(abspath $(FORMAL_TOP_SHORT)); $(call FORMAL_TOP_RUN,fifo_real)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE|sby exit' $(FORMAL_TOP_DIR)/fifo_real.log
	grep -qx 'sby exit 0' $(FORMAL_TOP_DIR)/fifo_real.log
	grep -q '^PASS' $(FORMAL_TOP_DIR)/fifo_real/status

# The cut model of proof_fifo, whose covers must reach a full FIFO, and the same model with the pick's links
# removed, which must fail on the FIFO's assertion alone
formal-top-fifo_cut_cover: $(FORMAL_TOP_FILES)
	mkdir -p $(FORMAL_TOP_DIR)
	$(call FORMAL_TOP_RUN,fifo_cut_cover)
	grep -E 'summary: Elapsed clock time|reached cover|DONE|sby exit' $(FORMAL_TOP_DIR)/fifo_cut_cover.log
	grep -qx 'sby exit 0' $(FORMAL_TOP_DIR)/fifo_cut_cover.log
	grep -q '^PASS' $(FORMAL_TOP_DIR)/fifo_cut_cover/status

formal-top-fifo_cut_nolink: $(FORMAL_TOP_FILES)
	mkdir -p $(FORMAL_TOP_DIR)
	$(call FORMAL_TOP_RUN,fifo_cut_nolink)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE|sby exit' $(FORMAL_TOP_DIR)/fifo_cut_nolink.log
	grep -qx 'sby exit 0' $(FORMAL_TOP_DIR)/fifo_cut_nolink.log
	grep -q '^FAIL' $(FORMAL_TOP_DIR)/fifo_cut_nolink/status
	line=$$(grep -n 'assert (!(push && !pop && valid == 2.b11));' rtl/top/lde_result_fifo.sv | cut -d: -f1); \
	  test $$(echo $$line | wc -w) -eq 1 && \
	  test -n "$$(grep 'summary: *failed assertion' $(FORMAL_TOP_DIR)/fifo_cut_nolink.log)" && \
	  ! grep 'summary: *failed assertion' $(FORMAL_TOP_DIR)/fifo_cut_nolink.log | grep -qv " at lde_result_fifo.sv:$$line\."

# the cut model with every fact, bounded
formal-top-fifo_cut: $(FORMAL_TOP_FILES)
	mkdir -p $(FORMAL_TOP_DIR)
	$(call FORMAL_TOP_RUN,fifo_cut)
	grep -E 'summary: Elapsed clock time|failed assertion|DONE|sby exit' $(FORMAL_TOP_DIR)/fifo_cut.log
	grep -qx 'sby exit 0' $(FORMAL_TOP_DIR)/fifo_cut.log
	grep -q '^PASS' $(FORMAL_TOP_DIR)/fifo_cut/status
