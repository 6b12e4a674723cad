# the project's own checks beside sign-off on the layouts of each revision (scan shift, flat timing, port register
# skew, the remaining targets and the floorplan checks), and the four-state reset check once on the RTL
# make own-checks | own-checks-850 | own-checks-880 | own-checks-cases
# make own-scan-slice-850 | own-scan-top-880 | own-flat-timing-880 | own-targets-slice-850 | own-floorplan-top-880 ...

include tools/tools.mk
include flow/common/asap7.mk

OWN_BUILD = build/own
OWN_JOBS = 4
OWN_TIMEOUT = 3600
OWN_VERILATOR ?= verilator
OWN_YOSYS ?= yosys
OWN_CASES = tests/cases/own_checks

# each revision's layouts, slice views, constraints and clock period in ps; the 880 MHz ones are the ECO's
OWN_REVISIONS = 850 880
OWN_SLICE_FINAL_850 = build/slice/final
OWN_TOP_FINAL_850 = build/top/final
OWN_SLICE_VIEWS_850 = build/slice/abstract
OWN_CONSTRAINTS_850 = constraints
OWN_PERIOD_850 = 1176
OWN_SLICE_FINAL_880 = $(ECO_SLICE_FINAL)
OWN_TOP_FINAL_880 = $(ECO_TOP_FINAL)
OWN_SLICE_VIEWS_880 = $(ECO_SLICE_ABSTRACT)
OWN_CONSTRAINTS_880 = $(ECO_CONSTRAINTS)
OWN_PERIOD_880 = 1136

# parasitics of a revision's level at a corner, the flow's single extraction unless OWN_SLICE_SPEF_880_slow or the
# like names another, such as sign-off's own for that corner
own_slice_spef = $(or $(OWN_SLICE_SPEF_$(1)_$(2)),$(OWN_SLICE_FINAL_$(1))/lde_slice.spef)
own_top_spef = $(or $(OWN_TOP_SPEF_$(1)_$(2)),$(OWN_TOP_FINAL_$(1))/lde_top.spef)

# the bad cases run on the 850 MHz layout: the final one once it exists, else the placed one
OWN_SLICE_STAGE ?= $(if $(wildcard build/slice/final/lde_slice.v),final,place)
OWN_TOP_STAGE ?= $(if $(wildcard build/top/final/lde_top.v),final,place)
OWN_SLICE_NETLIST ?= build/slice/$(OWN_SLICE_STAGE)/lde_slice.v
OWN_TOP_NETLIST ?= build/top/$(OWN_TOP_STAGE)/lde_top.v
OWN_SLICE_INSTANCES = u_slice0 u_slice1 u_slice2 u_slice3

# every flavour, so that a cell of any Vt has a model and a timing view
OWN_FLAVOURS = L R SL
own_libs = $(foreach flavour,$(OWN_FLAVOURS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_$(1)_nldm_211120.lib.gz)
CONTEXT_RAM_LIB ?= $(ASAP7_LIB_DIR)/fakeram7_2048x39.lib
OWN_MACRO_LIBS = $(BANK_RAM_LIB) $(CONTEXT_RAM_LIB)
OWN_LIBS_slow = $(call own_libs,SS) $(OWN_MACRO_LIBS)
OWN_LIBS_fast = $(call own_libs,FF) $(OWN_MACRO_LIBS)

# targets of each revision
own_each = $(foreach revision,$(OWN_REVISIONS),$(1)-$(revision))
OWN_SCAN_SLICE = $(call own_each,own-scan-slice)
OWN_SCAN_TOP = $(call own_each,own-scan-top)
OWN_FLAT_TIMING = $(call own_each,own-flat-timing)
OWN_SKEW_SLICE = $(call own_each,own-skew-slice)
OWN_SKEW_TOP = $(call own_each,own-skew-top)
OWN_TARGETS_SLICE = $(call own_each,own-targets-slice)
OWN_TARGETS_TOP = $(call own_each,own-targets-top)
OWN_FLOORPLAN_SLICE = $(call own_each,own-floorplan-slice)
OWN_FLOORPLAN_TOP = $(call own_each,own-floorplan-top)
OWN_CONSTRAINTS = $(call own_each,own-constraints)
OWN_CHECKS = $(call own_each,own-checks)

.PHONY: own-force own-checks own-checks-cases own-scan-cases own-flat-timing-placed own-flat-timing-cases \
  own-targets-cases $(OWN_SCAN_SLICE) $(OWN_SCAN_TOP) $(OWN_FLAT_TIMING) $(OWN_SKEW_SLICE) $(OWN_SKEW_TOP) \
  $(OWN_TARGETS_SLICE) $(OWN_TARGETS_TOP) $(OWN_FLOORPLAN_SLICE) $(OWN_FLOORPLAN_TOP) $(OWN_CONSTRAINTS) $(OWN_CHECKS)

# the 880 MHz constraints are patched copies of the frozen ones
own-constraints-850:

own-constraints-880: eco-constraints

# scan shift through every chain, scan_en and test_mode high, resets idle
OWN_SCAN = $(PYTHON) scripts/scan_shift.py --verilator $(OWN_VERILATOR) --yosys $(OWN_YOSYS) --jobs $(OWN_JOBS) \
  --timeout $(OWN_TIMEOUT) $(foreach lib,$(call own_libs,SS),--lib $(lib)) --set scan_en=1 --set test_mode=1

$(OWN_SCAN_SLICE): own-scan-slice-%:
	$(OWN_SCAN) --top lde_slice --netlist $(OWN_SLICE_FINAL_$*)/lde_slice.v --model models/fakeram_256x128.v \
	  --clock clk --set rst_n=1 --chains 8 --work $(OWN_BUILD)/$*/scan_slice --result $(OWN_BUILD)/$*/scan_slice.json

# the top with each slice bound to the slice's own netlist: six chains of the top and eight in each slice
$(OWN_SCAN_TOP): own-scan-top-%:
	$(OWN_SCAN) --top lde_top --netlist $(OWN_TOP_FINAL_$*)/lde_top.v --netlist $(OWN_SLICE_FINAL_$*)/lde_slice.v \
	  --model models/fakeram_256x128.v --model models/fakeram7_2048x39.v --clock clk --clock hclk \
	  --set rst_n=1 --set hresetn=1 --chains 38 --work $(OWN_BUILD)/$*/scan_top --result $(OWN_BUILD)/$*/scan_top.json

# a copy of the slice netlist whose chain 3 takes scan_in[2] must fail
own-scan-cases:
	mkdir -p $(OWN_BUILD)/cases
	sed -f $(OWN_CASES)/broken_chain.sed $(OWN_SLICE_NETLIST) > $(OWN_BUILD)/cases/broken_chain.v
	@if cmp -s $(OWN_SLICE_NETLIST) $(OWN_BUILD)/cases/broken_chain.v; then \
	  echo "own-scan-cases: $(OWN_CASES)/broken_chain.sed changed nothing"; exit 1; fi
	@if $(OWN_SCAN) --top lde_slice --netlist $(OWN_BUILD)/cases/broken_chain.v --model models/fakeram_256x128.v \
	  --clock clk --set rst_n=1 --chains 8 --work $(OWN_BUILD)/cases/scan_broken \
	  --result $(OWN_BUILD)/cases/scan_broken.json > $(OWN_BUILD)/cases/scan_broken.log 2>&1; then \
	  echo "own-scan-cases: the broken chain passed"; exit 1; fi
	@if ! grep -q "^FAIL chain 3 " $(OWN_BUILD)/cases/scan_broken.log; then \
	  echo "own-scan-cases: the run failed, but not on chain 3:"; cat $(OWN_BUILD)/cases/scan_broken.log; exit 1; fi
	@echo "own-scan-cases: the broken chain fails as it must:"; grep FAIL $(OWN_BUILD)/cases/scan_broken.log

# flat timing of the whole chip from the final netlists and parasitics, one corner a session, with the revision's
# constraints held to its period
OWN_FLAT = $(PYTHON) scripts/flat_timing.py --exe $(OPENROAD_EXE) --threads $(OWN_JOBS) --timeout $(OWN_TIMEOUT) \
  --top lde_top --clock clk $(foreach corner,slow fast,$(foreach lib,$(OWN_LIBS_$(corner)),--lib $(corner)=$(lib))) \
  $(foreach instance,$(OWN_SLICE_INSTANCES),--block $(instance))

$(OWN_FLAT_TIMING): own-flat-timing-%: own-constraints-%
	$(OWN_FLAT) --netlist $(OWN_TOP_FINAL_$*)/lde_top.v --netlist $(OWN_SLICE_FINAL_$*)/lde_slice.v \
	  --sdc $(OWN_CONSTRAINTS_$*)/lde_top_func.sdc --period $(OWN_PERIOD_$*) \
	  $(foreach corner,slow fast,--spef $(corner)=$(call own_top_spef,$*,$(corner)) \
	    $(foreach instance,$(OWN_SLICE_INSTANCES),--spef $(corner):$(instance)=$(call own_slice_spef,$*,$(corner)))) \
	  --work $(OWN_BUILD)/$*/flat

# the same on the placed netlists without wires, while no routed layout exists
own-flat-timing-placed:
	$(OWN_FLAT) --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_SLICE_NETLIST) --sdc constraints/lde_top_func.sdc \
	  --period $(OWN_PERIOD_850) --no-parasitics --work $(OWN_BUILD)/flat_placed

# missing slice parasitics, an unreadable parasitics file, a clock uncertainty beyond the period and the 850 MHz
# constraints timed as the 880 MHz revision must each fail
OWN_FLAT_CASE = $(OWN_FLAT) --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_SLICE_NETLIST)
OWN_TRUNCATED_SPEF = $(foreach corner,slow fast,--spef $(corner)=$(OWN_CASES)/truncated.spef \
  $(foreach instance,$(OWN_SLICE_INSTANCES),--spef $(corner):$(instance)=$(OWN_CASES)/truncated.spef))

own-flat-timing-cases:
	mkdir -p $(OWN_BUILD)/cases
	@for case in missing unreadable uncertainty period; do \
	  case $$case in \
	    missing) expect="no parasitics for u_slice0"; arguments="--sdc constraints/lde_top_func.sdc \
	      --period $(OWN_PERIOD_850) --spef slow=$(OWN_CASES)/truncated.spef --spef fast=$(OWN_CASES)/truncated.spef";; \
	    unreadable) expect="truncated.spef"; arguments="--sdc constraints/lde_top_func.sdc --period $(OWN_PERIOD_850) \
	      $(OWN_TRUNCATED_SPEF)";; \
	    uncertainty) expect="FAIL fast hold"; arguments="--sdc $(OWN_CASES)/flat_uncertainty.sdc \
	      --period $(OWN_PERIOD_850) --no-parasitics";; \
	    period) expect="not $(OWN_PERIOD_880) ps"; arguments="--sdc constraints/lde_top_func.sdc \
	      --period $(OWN_PERIOD_880) --no-parasitics";; \
	  esac; \
	  log=$(OWN_BUILD)/cases/flat_$$case.log; \
	  if $(OWN_FLAT_CASE) $$arguments --work $(OWN_BUILD)/cases/flat_$$case > $$log 2>&1; then \
	    echo "own-flat-timing-cases: $$case passed"; exit 1; fi; \
	  if ! grep -q "$$expect" $$log $(OWN_BUILD)/cases/flat_$$case/*.log; then \
	    echo "own-flat-timing-cases: $$case failed, but not on '$$expect':"; cat $$log; exit 1; fi; \
	  echo "$$case: $$(grep -m2 FAIL $$log | tr '\n' ' ')"; \
	done

# clock arrival at every flip-flop of a level, marking those on port paths; one corner a session
OWN_SKEW = SKEW_FLOPS="SDF* DFF*" timeout $(OWN_TIMEOUT) $(OPENROAD_EXE) -threads $(OWN_JOBS) -exit scripts/port_skew.tcl
OWN_CELL_LIBS_slow = $(call own_libs,SS)
OWN_CELL_LIBS_fast = $(call own_libs,FF)

own-force:

# a report's revision and corner from its path, build/own/REVISION/skew/LEVEL_CORNER.rpt
skew_revision = $(notdir $(patsubst %/skew/,%,$(dir $@)))
skew_corner = $(lastword $(subst _, ,$(basename $(notdir $@))))
own_skew_reports = $(foreach corner,slow fast,$(OWN_BUILD)/$(1)/skew/$(2)_$(corner).rpt)
OWN_SLICE_SKEW_REPORTS = $(foreach revision,$(OWN_REVISIONS),$(call own_skew_reports,$(revision),slice))
OWN_TOP_SKEW_REPORTS = $(foreach revision,$(OWN_REVISIONS),$(call own_skew_reports,$(revision),top))

$(call own_skew_reports,850,slice) $(call own_skew_reports,850,top): own-constraints-850
$(call own_skew_reports,880,slice) $(call own_skew_reports,880,top): own-constraints-880

$(OWN_SKEW_SLICE): own-skew-slice-%: $(OWN_BUILD)/%/skew/slice_slow.rpt $(OWN_BUILD)/%/skew/slice_fast.rpt

$(OWN_SLICE_SKEW_REPORTS): %.rpt: own-force
	@mkdir -p $(dir $@)
	@rm -f $@
	@echo "clock arrivals of the $(skew_revision) MHz slice at the $(skew_corner) corner: $@"
	@SKEW_CORNER=$(skew_corner) SKEW_LIBS="$(OWN_CELL_LIBS_$(skew_corner)) $(BANK_RAM_LIB)" \
	  SKEW_NETLIST=$(OWN_SLICE_FINAL_$(skew_revision))/lde_slice.v SKEW_TOP=lde_slice \
	  SKEW_SDC=$(OWN_CONSTRAINTS_$(skew_revision))/lde_slice_func.sdc \
	  SKEW_SPEF=$(call own_slice_spef,$(skew_revision),$(skew_corner)) SKEW_CLOCKS=clk SKEW_IGNORE="scan_* test_mode" \
	  SKEW_REPORT=$@ $(OWN_SKEW) > $(@:.rpt=.log) 2>&1 || (tail -5 $(@:.rpt=.log); exit 1)

# the top with the slice's timing views, so that the mean counts the top's own flip-flops
$(OWN_SKEW_TOP): own-skew-top-%: $(OWN_BUILD)/%/skew/top_slow.rpt $(OWN_BUILD)/%/skew/top_fast.rpt

$(OWN_TOP_SKEW_REPORTS): %.rpt: own-force
	@mkdir -p $(dir $@)
	@rm -f $@
	@echo "clock arrivals of the $(skew_revision) MHz top at the $(skew_corner) corner: $@"
	@SKEW_CORNER=$(skew_corner) SKEW_LIBS="$(OWN_CELL_LIBS_$(skew_corner)) $(OWN_MACRO_LIBS) \
	  $(OWN_SLICE_VIEWS_$(skew_revision))/lde_slice_$(skew_corner).lib" \
	  SKEW_NETLIST=$(OWN_TOP_FINAL_$(skew_revision))/lde_top.v SKEW_TOP=lde_top \
	  SKEW_SDC=$(OWN_CONSTRAINTS_$(skew_revision))/lde_top_func.sdc \
	  SKEW_SPEF=$(call own_top_spef,$(skew_revision),$(skew_corner)) SKEW_CLOCKS="clk hclk" \
	  SKEW_IGNORE="scan_* test_mode rst_n hresetn time_gray*" SKEW_REPORT=$@ $(OWN_SKEW) > $(@:.rpt=.log) 2>&1 \
	  || (tail -5 $(@:.rpt=.log); exit 1)

# SLVT share, chain count and balance, and port register skew of each level
OWN_TARGETS = $(PYTHON) scripts/check_targets.py

$(OWN_TARGETS_SLICE): own-targets-slice-%: own-scan-slice-% own-skew-slice-%
	$(OWN_TARGETS) --level slice --config flow/slice/config.mk --def $(OWN_SLICE_FINAL_$*)/lde_slice.def \
	  --scan $(OWN_BUILD)/$*/scan_slice.json --skew $(OWN_BUILD)/$*/skew/slice_slow.rpt \
	  --skew $(OWN_BUILD)/$*/skew/slice_fast.rpt

$(OWN_TARGETS_TOP): own-targets-top-%: own-scan-top-% own-skew-top-%
	$(OWN_TARGETS) --level top --config flow/top/config.mk --def $(OWN_TOP_FINAL_$*)/lde_top.def \
	  --scan $(OWN_BUILD)/$*/scan_top.json --skew $(OWN_BUILD)/$*/skew/top_slow.rpt \
	  --skew $(OWN_BUILD)/$*/skew/top_fast.rpt

# each kept bad input must fail on its own
own-targets-cases:
	@mkdir -p $(OWN_BUILD)/cases
	@for item in "slvt_heavy.def:--def:SLVT share" "scan_unbalanced.json:--scan:balance of" \
	  "skew_outlier.rpt:--skew:port registers on clk" "skew_truncated.rpt:--skew:is incomplete"; do \
	  file=$${item%%:*}; rest=$${item#*:}; option=$${rest%%:*}; expect=$${rest#*:}; \
	  log=$(OWN_BUILD)/cases/targets_$$file.log; \
	  if $(OWN_TARGETS) --level slice --config flow/slice/config.mk $$option $(OWN_CASES)/$$file > $$log 2>&1; then \
	    echo "own-targets-cases: $$file passed"; exit 1; fi; \
	  if ! grep "FAIL" $$log | grep -q "$$expect"; then \
	    echo "own-targets-cases: $$file failed, but not on '$$expect':"; cat $$log; exit 1; fi; \
	  echo "$$file: $$(grep -m1 FAIL $$log)"; \
	done
	@if SKEW_CORNER=slow SKEW_LIBS="$(OWN_CELL_LIBS_slow) $(BANK_RAM_LIB)" SKEW_NETLIST=$(OWN_SLICE_NETLIST) \
	  SKEW_TOP=lde_slice SKEW_SDC=constraints/lde_slice_func.sdc SKEW_SPEF=$(OWN_CASES)/truncated.spef SKEW_CLOCKS=clk \
	  SKEW_IGNORE="scan_*" SKEW_REPORT=$(OWN_BUILD)/cases/skew_unreadable.rpt $(OWN_SKEW) \
	  > $(OWN_BUILD)/cases/skew_unreadable.log 2>&1; then \
	  echo "own-targets-cases: clock arrivals from an unreadable SPEF passed"; exit 1; fi
	@grep -q "truncated.spef" $(OWN_BUILD)/cases/skew_unreadable.log || \
	  { echo "own-targets-cases: arrivals failed, but not on the SPEF:"; tail -5 $(OWN_BUILD)/cases/skew_unreadable.log; exit 1; }
	@echo "truncated.spef: $$(grep -m1 ERROR $(OWN_BUILD)/cases/skew_unreadable.log)"

# outline, macros, pins, keep-outs, chains and layers of each revision's routed levels; the placed slice's
# check and its cases stay with the slice's flow
$(OWN_FLOORPLAN_SLICE): own-floorplan-slice-%:
	$(PYTHON) scripts/check_floorplan.py --def $(OWN_SLICE_FINAL_$*)/lde_slice.def --config $(SLICE_CONFIG) \
	  --macro-master $(BANK_RAM) $(foreach lef,$(SLICE_LEFS),--lef $(lef))

$(OWN_FLOORPLAN_TOP): own-floorplan-top-%:
	$(TOP_CHECK) --def $(OWN_TOP_FINAL_$*)/lde_top.def --lef $(OWN_SLICE_VIEWS_$*)/lde_slice.lef

$(OWN_CHECKS): own-checks-%: own-scan-slice-% own-scan-top-% own-flat-timing-% own-targets-slice-% own-targets-top-% \
  own-floorplan-slice-% own-floorplan-top-%

own-checks: $(OWN_CHECKS) xsim xsim-start

own-checks-cases: own-scan-cases own-flat-timing-cases own-targets-cases xsim-cases
