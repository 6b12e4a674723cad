# testbench runs in Verilator and in Poppy
# make -f tools/sim.mk tb-verilator | tb-verilator-more | tb-poppy | tb-faults | tb-contract-case | tb-links | tb-verilator-RUN | tb-poppy-RUN | xsim | xsim-cases | xsim-start

ifndef TB_ROOT
TB_ROOT := $(patsubst %/tools/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
endif
TB_BUILD ?= $(TB_ROOT)/build/tb
TB_TOP := lde_tb
TB_FILES := $(TB_ROOT)/tb/lde_tb.sv
TB_RUNS := workload pair latency rescan loss backpressure hazards mixed resets registers deadline reset_pulse
# runs outside the sign-off runs
TB_MORE_RUNS := rescan_strict retx_take_strict pick_wait pick_scan_drop pick_pair_drop pick_third_drop pick_mixed_drop \
                reg_read_load pick_defer_hazards
TB_PERIOD_NS ?= 1.176
TB_THREADS ?= 2

ifneq ($(wildcard $(TB_ROOT)/design.json),)
TB_RTL := $(wildcard $(addprefix $(TB_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TB_ROOT)/design.json)))
TB_RTL += $(filter-out $(TB_RTL),$(wildcard $(TB_ROOT)/models/*.v))
else
TB_RTL := $(wildcard $(TB_ROOT)/rtl/lde_pkg.sv) $(wildcard $(TB_ROOT)/rtl/lib/*.sv) \
          $(wildcard $(TB_ROOT)/rtl/slice/*.sv) $(wildcard $(TB_ROOT)/rtl/top/*.sv) \
          $(wildcard $(TB_ROOT)/models/*.v)
endif

# the kit's clock gate as a latch, since its own model times out its inputs through timing checks, and the kit's
# AND-OR cell of the reset synchronisers' test bypass
TB_CELLS := $(TB_BUILD)/cells.sv

$(TB_CELLS):
	mkdir -p $(TB_BUILD)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' \
	  'module AO22x1_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);' \
	  '  assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' > $@

# verilator, built as the sign-off builds it
TB_VL_DIR := $(TB_BUILD)/verilator
TB_VL_BIN := $(TB_VL_DIR)/V$(TB_TOP)

$(TB_VL_BIN): $(TB_RTL) $(TB_CELLS) $(TB_FILES)
	mkdir -p $(TB_VL_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module $(TB_TOP) -Mdir $(TB_VL_DIR) $(TB_RTL) $(TB_CELLS) $(TB_FILES) > $(TB_BUILD)/verilator_build.log 2>&1 \
	  || (tail -30 $(TB_BUILD)/verilator_build.log; exit 1)

.PHONY: tb-verilator-build tb-verilator tb-verilator-more tb-poppy tb-faults tb-clean

tb-verilator-build: $(TB_VL_BIN)

tb-verilator-%: $(TB_VL_BIN)
	mkdir -p $(TB_BUILD)/logs
	cd $(TB_ROOT) && $(TB_VL_BIN) +test=$* +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/logs/verilator_$*.log 2>&1; \
	  grep -E '^(FIGURE|BENCH)' $(TB_BUILD)/logs/verilator_$*.log | head -30; \
	  grep -v '^- ' $(TB_BUILD)/logs/verilator_$*.log | grep -v '^ *$$' | tail -1 | grep -qx 'BENCH PASS'

tb-verilator: $(TB_VL_BIN)
	@fails=0; for run in $(TB_RUNS); do \
	  $(MAKE) --no-print-directory -f $(TB_ROOT)/tools/sim.mk tb-verilator-$$run > /dev/null 2>&1 \
	    && echo "PASS $$run" || { echo "FAIL $$run"; fails=$$((fails+1)); }; \
	done; test $$fails -eq 0

tb-verilator-more: $(TB_VL_BIN)
	@fails=0; for run in $(TB_MORE_RUNS); do \
	  $(MAKE) --no-print-directory -f $(TB_ROOT)/tools/sim.mk tb-verilator-$$run > /dev/null 2>&1 \
	    && echo "PASS $$run" || { echo "FAIL $$run"; fails=$$((fails+1)); }; \
	done; test $$fails -eq 0

# poppy, four-state
TB_PP_DIR := $(TB_BUILD)/poppy

tb-poppy-%: $(TB_RTL) $(TB_CELLS) $(TB_FILES)
	mkdir -p $(TB_PP_DIR) $(TB_BUILD)/logs
	cd $(TB_ROOT) && poppy sim --top $(TB_TOP) --threads $(TB_THREADS) --build-threads $(TB_THREADS) \
	  --cache $(TB_PP_DIR) $(TB_RTL) $(TB_CELLS) $(TB_FILES) +test=$* +period_ns=$(TB_PERIOD_NS) \
	  > $(TB_BUILD)/logs/poppy_$*.log 2>&1; \
	  grep -E '^(FIGURE|BENCH)' $(TB_BUILD)/logs/poppy_$*.log | head -30; \
	  grep -E '^(FIGURE|BENCH)' $(TB_BUILD)/logs/poppy_$*.log | tail -1 | grep -qx 'BENCH PASS'

tb-poppy:
	@fails=0; for run in $(TB_RUNS); do \
	  $(MAKE) --no-print-directory -f $(TB_ROOT)/tools/sim.mk tb-poppy-$$run > /dev/null 2>&1 \
	    && echo "PASS $$run" || { echo "FAIL $$run"; fails=$$((fails+1)); }; \
	done; test $$fails -eq 0

# the testbench must fail on each fault of tests/cases/tb_faults.sv, in the run named after it
TB_FAULT_DIR := $(TB_BUILD)/faults
TB_FAULT_BIN := $(TB_FAULT_DIR)/V$(TB_TOP)
TB_FAULTS := lost_ack:workload ready_in_reset:resets adv_unhold:loss adv_past_hole:latency \
             early_request:latency mac_late:registers ctx_read_late:reg_read_load

$(TB_FAULT_DIR)/lde_top_inner.sv: $(TB_ROOT)/rtl/top/lde_top.sv
	mkdir -p $(TB_FAULT_DIR)
	sed 's/^module lde_top\b/module lde_top_inner/' $< > $@

$(TB_FAULT_BIN): $(TB_RTL) $(TB_CELLS) $(TB_FILES) $(TB_FAULT_DIR)/lde_top_inner.sv $(TB_ROOT)/tests/cases/tb_faults.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module $(TB_TOP) -Mdir $(TB_FAULT_DIR) \
	  $(filter-out %/rtl/top/lde_top.sv,$(TB_RTL)) $(TB_FAULT_DIR)/lde_top_inner.sv \
	  $(TB_ROOT)/tests/cases/tb_faults.sv $(TB_CELLS) $(TB_FILES) > $(TB_BUILD)/faults_build.log 2>&1 \
	  || (tail -30 $(TB_BUILD)/faults_build.log; exit 1)

tb-faults: $(TB_FAULT_BIN)
	@mkdir -p $(TB_BUILD)/logs; missed=0; for pair in none:latency $(TB_FAULTS); do \
	  fault=$${pair%%:*}; run=$${pair##*:}; log=$(TB_BUILD)/logs/fault_$$fault.log; \
	  (cd $(TB_ROOT) && $(TB_FAULT_BIN) +fault=$$fault +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1); \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1); \
	  if [ $$fault = none ]; then \
	    [ "$$last" = "BENCH PASS" ] && echo "PASS $$run without a fault" || { echo "FAIL $$run without a fault"; missed=$$((missed+1)); }; \
	  elif [ "$$last" = "BENCH PASS" ]; then echo "MISSED $$fault in $$run"; missed=$$((missed+1)); \
	  else echo "CAUGHT $$fault in $$run: $$(grep -m1 'BENCH FAIL' $$log)"; fi; \
	done; test $$missed -eq 0

# the slice's contract assertions must stop the hazards run on a copy of the top without the open spacing
TB_CONTRACT_DIR := $(TB_BUILD)/contract_case
TB_CONTRACT_BIN := $(TB_CONTRACT_DIR)/V$(TB_TOP)

$(TB_CONTRACT_DIR)/lde_ctx_ctrl.sv: $(TB_ROOT)/rtl/top/lde_ctx_ctrl.sv $(TB_ROOT)/tests/cases/ctx_ctrl_faults.py
	mkdir -p $(TB_CONTRACT_DIR)
	cp $< $@.part
	python3 $(TB_ROOT)/tests/cases/ctx_ctrl_faults.py nospace $@.part
	mv $@.part $@

$(TB_CONTRACT_BIN): $(TB_RTL) $(TB_CELLS) $(TB_FILES) $(TB_CONTRACT_DIR)/lde_ctx_ctrl.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module $(TB_TOP) -Mdir $(TB_CONTRACT_DIR) \
	  $(filter-out %/rtl/top/lde_ctx_ctrl.sv,$(TB_RTL)) $(TB_CONTRACT_DIR)/lde_ctx_ctrl.sv \
	  $(TB_CELLS) $(TB_FILES) > $(TB_BUILD)/contract_build.log 2>&1 \
	  || (tail -30 $(TB_BUILD)/contract_build.log; exit 1)

.PHONY: tb-contract-case

tb-contract-case: $(TB_CONTRACT_BIN)
	@mkdir -p $(TB_BUILD)/logs; log=$(TB_BUILD)/logs/contract_hazards.log; \
	  (cd $(TB_ROOT) && $(TB_CONTRACT_BIN) +test=hazards +period_ns=$(TB_PERIOD_NS) > $$log 2>&1); \
	  if grep -m1 'lde_op_contract.sv:[0-9]*: Assertion failed' $$log; then \
	    echo "CAUGHT open spacing removed: $$(grep -m1 -o 'lde_op_contract.sv:[0-9]*' $$log)"; \
	  else echo "MISSED open spacing removed: $$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1)"; exit 1; fi

# every run again with the proofs' link and strengthening assertions bound into the design, which tie registers
# of the top or slice to those of the slices' contract monitors and so cannot stand in one RTL module
TB_LINK_FILES := $(wildcard $(TB_ROOT)/formal/top/links_*.sv $(TB_ROOT)/formal/slice/links_*.sv)
TB_LINK_DIR := $(TB_BUILD)/links
TB_LINK_BIN := $(TB_LINK_DIR)/V$(TB_TOP)

$(TB_LINK_BIN): $(TB_RTL) $(TB_CELLS) $(TB_FILES) $(TB_LINK_FILES)
	test -n "$(TB_LINK_FILES)"
	mkdir -p $(TB_LINK_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module $(TB_TOP) -Mdir $(TB_LINK_DIR) $(TB_RTL) $(TB_CELLS) $(TB_LINK_FILES) $(TB_FILES) \
	  > $(TB_BUILD)/links_build.log 2>&1 || (tail -30 $(TB_BUILD)/links_build.log; exit 1)

.PHONY: tb-links

tb-links: $(TB_LINK_BIN)
	@mkdir -p $(TB_BUILD)/logs; fails=0; for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/logs/links_$$run.log; \
	  (cd $(TB_ROOT) && $(TB_LINK_BIN) +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1); \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS $$run with the link assertions"; \
	  else echo "FAIL $$run with the link assertions: $$last"; fails=$$((fails+1)); fi; \
	done; test $$fails -eq 0

# four-state reset check in poppy: no valid, ready, hreadyout or hresp output unknown once the resets
# are released, with unknown data on every idle input
XSIM_TOP := lde_xsim_tb
XSIM_FILES := $(TB_ROOT)/tb/lde_xsim_tb.sv
XSIM_DIR := $(TB_ROOT)/build/xsim
XSIM_SEED ?= 1
XSIM_FAULTS := no_reset undriven power_up
XSIM_POPPY = poppy sim --top $(XSIM_TOP) --seed $(XSIM_SEED) --threads $(TB_THREADS) --build-threads $(TB_THREADS)

.PHONY: xsim xsim-cases xsim-start

xsim: $(TB_RTL) $(TB_CELLS) $(XSIM_FILES)
	@mkdir -p $(XSIM_DIR)
	@cd $(TB_ROOT) && $(XSIM_POPPY) --cache $(XSIM_DIR)/cache $(TB_RTL) $(TB_CELLS) $(XSIM_FILES) \
	  > $(XSIM_DIR)/xsim.log 2>&1; status=$$?; \
	  grep -E 'XSIM|rror' $(XSIM_DIR)/xsim.log | head -20; \
	  test $$status -eq 0 && grep -qx 'XSIM PASS' $(XSIM_DIR)/xsim.log

# the check must find each fault of tests/cases/tb_xsim_faults.sv, and pass through the wrapper without one
$(XSIM_DIR)/cases/lde_top_inner.sv: $(TB_ROOT)/rtl/top/lde_top.sv
	mkdir -p $(XSIM_DIR)/cases
	sed 's/^module lde_top\b/module lde_top_inner/' $< > $@

xsim-cases: $(TB_RTL) $(TB_CELLS) $(XSIM_FILES) $(XSIM_DIR)/cases/lde_top_inner.sv $(TB_ROOT)/tests/cases/tb_xsim_faults.sv
	@missed=0; for fault in none $(XSIM_FAULTS); do \
	  log=$(XSIM_DIR)/cases/$$fault.log; \
	  (cd $(TB_ROOT) && $(XSIM_POPPY) --cache $(XSIM_DIR)/cases/cache \
	    $(filter-out %/rtl/top/lde_top.sv,$(TB_RTL)) $(XSIM_DIR)/cases/lde_top_inner.sv \
	    $(TB_ROOT)/tests/cases/tb_xsim_faults.sv $(TB_CELLS) $(XSIM_FILES) +xfault=$$fault > $$log 2>&1); \
	  status=$$?; \
	  if [ $$fault = none ]; then \
	    if [ $$status -eq 0 ] && grep -qx 'XSIM PASS' $$log; then echo "PASS without a fault"; \
	    else echo "FAIL without a fault"; missed=$$((missed+1)); fi; \
	  elif [ $$status -ne 0 ] && grep -qE 'unknown|not idle' $$log && ! grep -qx 'XSIM PASS' $$log; then \
	    echo "CAUGHT $$fault: $$(grep -m1 -E 'unknown|not idle' $$log)"; \
	  else echo "MISSED $$fault"; missed=$$((missed+1)); fi; \
	done; test $$missed -eq 0

# power-up of the fabric port with the register slave's flip-flops drawn at random in two states, a new draw per run.
# From unknown flip-flops the slave decodes its state as idle at the first edge, so the four-state run cannot show a
# transfer state left by power-up. The part is looked up by name first, because poppy ignores a name it cannot find.
XSIM_START_PART := lde_ahb_slave
XSIM_START_DRAWS ?= 200

xsim-start: $(TB_RTL) $(TB_CELLS) $(XSIM_FILES)
	@grep -qE '^module $(XSIM_START_PART)\b' $(TB_RTL) || { echo "FAIL no module $(XSIM_START_PART)"; exit 1; }
	@mkdir -p $(XSIM_DIR)/start; fails=0; for draw in $$(seq 1 $(XSIM_START_DRAWS)); do \
	  log=$(XSIM_DIR)/start/$$draw.log; \
	  (cd $(TB_ROOT) && $(XSIM_POPPY) --two-state=random:$$draw --two-state-module $(XSIM_START_PART) \
	    --cache $(XSIM_DIR)/start/cache $(TB_RTL) $(TB_CELLS) $(XSIM_FILES) +power_up > $$log 2>&1); \
	  if [ $$? -eq 0 ] && grep -qx 'XSIM PASS' $$log; then rm -f $$log; \
	  else echo "FAIL draw $$draw: $$(grep -m1 'ERROR' $$log)"; fails=$$((fails+1)); fi; \
	done; echo "$$fails of $(XSIM_START_DRAWS) random starts failed"; test $$fails -eq 0

tb-clean:
	rm -rf $(TB_VL_DIR) $(TB_PP_DIR) $(TB_FAULT_DIR) $(TB_BUILD)/logs $(XSIM_DIR)
