ifndef ECO_MK
ECO_MK = 1

include tools/tools.mk
include flow/eco/settings.mk

ECO_BUILD = build/eco
ECO_JOBS = 4
ECO_STAMP = $(PYTHON) flow/common/stamp.py
ECO_PATCHES = eco/constraints_880.patch
ECO_CONSTRAINTS = $(ECO_BUILD)/constraints

# a round only sizes cells, swaps their threshold voltage and adds buffers: no pin swaps, rebuilt logic, copied
# gates or registers, removed buffers, moved cells or changes in the clock tree
export ECO_SETUP_TOOL_ARGS = -skip_pin_swap -skip_remap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves \
  -skip_last_gasp -copy_registers off
export ECO_HOLD_TOOL_ARGS = -hold_missed_only

# the flow's own make in a work folder of the round; its stages run on dates, so each run starts clean
ECO_ORFS_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_JOBS) \
  OPENROAD_EXE=$(OPENROAD_EXE) ECO_FLOW=$(abspath flow/eco)

# equivalence of a round's netlist and the frozen one, register by register, scan held off
ECO_EQUIV = $(PYTHON) tools/eco_equiv.py --equiv $(EQUIV_EXE) --threads $(ECO_JOBS) --budget 3600

.PHONY: eco eco-cases eco-force eco-constraints slice-eco slice-eco-round slice-eco-final slice-eco-abstract slice-eco-equiv \
  top-eco top-eco-round top-eco-final top-eco-equiv

eco-force:

eco: slice-eco top-eco

# constraints at the new period, patched copies of the frozen ones
eco-constraints: $(ECO_CONSTRAINTS)/done

$(ECO_CONSTRAINTS)/inputs.sha256: eco-force
	@$(ECO_STAMP) $@ $(wildcard constraints/*.sdc) $(ECO_PATCHES)

$(ECO_CONSTRAINTS)/done: $(ECO_CONSTRAINTS)/inputs.sha256
	rm -f $@ $(ECO_CONSTRAINTS)/*.sdc
	cp constraints/*.sdc $(ECO_CONSTRAINTS)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_BUILD) < $$patch || exit 1; done
	touch $@

# slice round on the frozen routed slice: repair, placement of the changed cells and routing of their nets
ECO_SLICE = $(ECO_BUILD)/slice
ECO_SLICE_ORFS = $(ECO_SLICE)/orfs
ECO_SLICE_RESULTS = $(ECO_SLICE_ORFS)/results/asap7/lde_slice/base
ECO_SLICE_REPORTS = $(ECO_SLICE)/reports
ECO_SLICE_FINAL = $(ECO_SLICE)/final
ECO_SLICE_VIEWS = $(ECO_SLICE)/views
ECO_SLICE_ABSTRACT = $(ECO_SLICE)/abstract
ECO_SLICE_SETTINGS = $(OPENROAD_EXE) $(SLICE_FLOW_DONT_USE) $(ECO_SETUP_TOOL_ARGS) $(ECO_HOLD_TOOL_ARGS) $(ECO_JOBS)
ECO_SLICE_RUN = $(ECO_ORFS_RUN) DESIGN_CONFIG=$(abspath $(SLICE_ROUTE_CONFIG)) DONT_USE_CELLS="$(SLICE_FLOW_DONT_USE)" \
  SLICE_SDC_FUNC=$(abspath $(ECO_CONSTRAINTS))/lde_slice_func.sdc ECO_REPORTS=$(abspath $(ECO_SLICE_REPORTS))

slice-eco-round: $(ECO_SLICE)/round/done

$(ECO_SLICE)/round/inputs.sha256: $(SLICE_FINAL)/lde_slice.def $(ECO_CONSTRAINTS)/done eco-force
	@$(ECO_STAMP) $@ $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(ECO_CONSTRAINTS)/lde_slice_func.sdc \
	  flow/eco/eco.tcl flow/eco/common.tcl flow/eco/settings.mk flow/slice/layout.sdc $(SLICE_LAYOUT_CONFIG) \
	  -- $(ECO_SLICE_SETTINGS)

$(ECO_SLICE)/round/done: $(ECO_SLICE)/round/inputs.sha256
	rm -rf $@ $(ECO_SLICE_ORFS) $(ECO_SLICE_REPORTS)
	mkdir -p $(ECO_SLICE_RESULTS) $(ECO_SLICE_REPORTS)
	$(ECO_SLICE_RUN) WORK_HOME=$(abspath $(ECO_SLICE_ORFS)) ECO_SDC=$(abspath flow/slice/layout.sdc) \
	  ECO_START_DB=$(abspath $(SLICE_RESULTS))/6_final.odb ECO_START_SPEF=$(abspath $(SLICE_RESULTS))/6_final.spef \
	  run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) > $(ECO_SLICE)/round/round.log 2>&1 \
	  || (tail -30 $(ECO_SLICE)/round/round.log; exit 1)
	cat $(ECO_SLICE_REPORTS)/before.txt
	head -1 $(ECO_SLICE_REPORTS)/changes.txt
	touch $@

# extraction, final timing at each corner, and the layout stream; a step after the round runs again when the round
# did or when the content of its own stamp changes
slice-eco-final: $(ECO_SLICE_FINAL)/lde_slice.gds

$(ECO_SLICE_FINAL)/inputs.sha256: $(ECO_SLICE)/round/done eco-force
	@$(ECO_STAMP) $@ $(ECO_CONSTRAINTS)/lde_slice_func.sdc flow/eco/after.tcl flow/eco/common.tcl flow/eco/settings.mk \
	  flow/slice/final_report.tcl flow/common/clock_report.tcl $(SLICE_LAYOUT_CONFIG) -- $(ECO_SLICE_SETTINGS)

$(ECO_SLICE_FINAL)/lde_slice.gds: $(ECO_SLICE_FINAL)/inputs.sha256 $(ECO_SLICE)/round/done
	mkdir -p $(ECO_SLICE_FINAL)
	rm -f $(ECO_SLICE_FINAL)/lde_slice.*
	$(ECO_SLICE_RUN) WORK_HOME=$(abspath $(ECO_SLICE_ORFS)) do-6_report > $(ECO_SLICE_FINAL)/flow.log 2>&1 \
	  || (tail -30 $(ECO_SLICE_FINAL)/flow.log; exit 1)
	$(ECO_SLICE_RUN) WORK_HOME=$(abspath $(ECO_SLICE_ORFS)) run RUN_SCRIPT=$(abspath flow/eco/after.tcl) \
	  > $(ECO_SLICE_FINAL)/after.log 2>&1 || (tail -30 $(ECO_SLICE_FINAL)/after.log; exit 1)
	$(ECO_SLICE_RUN) WORK_HOME=$(abspath $(ECO_SLICE_ORFS)) do-gds > $(ECO_SLICE_FINAL)/gds.log 2>&1 \
	  || (tail -30 $(ECO_SLICE_FINAL)/gds.log; exit 1)
	for kind in def v spef sdc; do cp $(ECO_SLICE_RESULTS)/6_final.$$kind $(ECO_SLICE_FINAL)/lde_slice.$$kind; done
	cat $(ECO_SLICE_REPORTS)/after.txt
	cp $(ECO_SLICE_RESULTS)/6_final.gds $@

# timing and physical views for the top, one corner a session, as the frozen slice's
slice-eco-abstract: $(ECO_SLICE_ABSTRACT)/lde_slice.lef

$(ECO_SLICE)/abstract_inputs.sha256: $(ECO_SLICE_FINAL)/lde_slice.gds eco-force
	@$(ECO_STAMP) $@ $(ECO_CONSTRAINTS)/lde_slice_func.sdc $(SLICE_LAYOUT_CONFIG) -- $(ECO_SLICE_SETTINGS)

$(ECO_SLICE_ABSTRACT)/lde_slice.lef: $(ECO_SLICE)/abstract_inputs.sha256 $(ECO_SLICE_FINAL)/lde_slice.gds
	rm -rf $(ECO_SLICE_VIEWS) $(ECO_SLICE_ABSTRACT)
	for corner in slow fast typical; do \
	  work=$(ECO_SLICE_VIEWS)/work_$$corner; \
	  results=$$work/results/asap7/lde_slice/base; \
	  mkdir -p $$results; \
	  cp $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/6_final.spef $$results/; \
	  grep -v '^set_driving_cell' $(ECO_SLICE_RESULTS)/6_final.sdc > $$results/6_final.sdc; \
	  $(ECO_SLICE_RUN) WORK_HOME=$(abspath $(ECO_SLICE_VIEWS))/work_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	    do-generate_abstract > $(ECO_SLICE_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	  grep -q "read_spef" $(ECO_SLICE_VIEWS)/abstract_$$corner.log || (echo "$$corner view without parasitics"; exit 1); \
	  cp $$results/lde_slice_$$corner.lib $(ECO_SLICE_VIEWS)/; \
	  cp $$results/lde_slice.lef $(ECO_SLICE_VIEWS)/lde_slice_$$corner.lef; \
	done
	cmp $(ECO_SLICE_VIEWS)/lde_slice_slow.lef $(ECO_SLICE_VIEWS)/lde_slice_fast.lef
	cmp $(ECO_SLICE_VIEWS)/lde_slice_slow.lef $(ECO_SLICE_VIEWS)/lde_slice_typical.lef
	mkdir -p $(ECO_SLICE_ABSTRACT)
	cp $(ECO_SLICE_FINAL)/lde_slice.gds $(ECO_SLICE_VIEWS)/lde_slice_*.lib $(ECO_SLICE_ABSTRACT)/
	cp $(ECO_SLICE_VIEWS)/lde_slice_slow.lef $(ECO_SLICE_ABSTRACT)/lde_slice.lef

# the round's netlist against the frozen one
slice-eco-equiv: $(ECO_SLICE)/equiv/passed

$(ECO_SLICE)/equiv/inputs.sha256: $(ECO_SLICE_FINAL)/lde_slice.gds eco-force
	@$(ECO_STAMP) $@ $(SLICE_FINAL)/lde_slice.v $(ECO_SLICE_FINAL)/lde_slice.v tools/eco_equiv.py tools/eco_equiv_job.yaml \
	  -- $(EQUIV_EXE) $(ASAP7_SLOW_LIBS) $(BANK_RAM_LIB) $(ECO_JOBS)

$(ECO_SLICE)/equiv/passed: $(ECO_SLICE)/equiv/inputs.sha256
	rm -f $@
	$(ECO_EQUIV) --top lde_slice --work $(ECO_SLICE)/equiv --golden $(SLICE_FINAL)/lde_slice.v \
	  --candidate $(ECO_SLICE_FINAL)/lde_slice.v --clock clk --constant scan_en=0 \
	  $(foreach lib,$(ASAP7_SLOW_LIBS) $(BANK_RAM_LIB),--lib $(lib)) > $(ECO_SLICE)/equiv.log 2>&1 \
	  || (tail -30 $(ECO_SLICE)/equiv.log; exit 1)
	tail -3 $(ECO_SLICE)/equiv.log
	touch $@

slice-eco: slice-eco-abstract slice-eco-equiv

# top round on the frozen routed top, with the slice's views of the new period
ECO_TOP = $(ECO_BUILD)/top
ECO_TOP_ORFS = $(ECO_TOP)/orfs
ECO_TOP_RESULTS = $(ECO_TOP_ORFS)/results/asap7/lde_top/base
ECO_TOP_REPORTS = $(ECO_TOP)/reports
ECO_TOP_FINAL = $(ECO_TOP)/final
ECO_TOP_SETTINGS = $(OPENROAD_EXE) $(TOP_FLOW_DONT_USE) $(ECO_SETUP_TOOL_ARGS) $(ECO_HOLD_TOOL_ARGS) $(ECO_JOBS)
ECO_TOP_SLICE_VIEWS = $(addprefix $(ECO_SLICE_ABSTRACT)/,lde_slice.lef lde_slice_slow.lib lde_slice_fast.lib)
ECO_TOP_RUN = $(ECO_ORFS_RUN) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) DONT_USE_CELLS="$(TOP_FLOW_DONT_USE)" \
  TOP_SDC_FUNC=$(abspath $(ECO_CONSTRAINTS))/lde_top_func.sdc ECO_REPORTS=$(abspath $(ECO_TOP_REPORTS)) \
  TOP_SLICE_LEF=$(abspath $(ECO_SLICE_ABSTRACT))/lde_slice.lef TOP_SLICE_GDS=$(abspath $(ECO_SLICE_ABSTRACT))/lde_slice.gds \
  TOP_SLICE_LIB_SLOW=$(abspath $(ECO_SLICE_ABSTRACT))/lde_slice_slow.lib \
  TOP_SLICE_LIB_FAST=$(abspath $(ECO_SLICE_ABSTRACT))/lde_slice_fast.lib

top-eco-round: $(ECO_TOP)/round/done

$(ECO_TOP)/round/inputs.sha256: $(TOP_FINAL).gds $(ECO_SLICE_ABSTRACT)/lde_slice.lef $(ECO_CONSTRAINTS)/done eco-force
	@$(ECO_STAMP) $@ $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(ECO_CONSTRAINTS)/lde_top_func.sdc \
	  $(ECO_TOP_SLICE_VIEWS) flow/eco/eco.tcl flow/eco/common.tcl flow/eco/settings.mk flow/top/layout.sdc flow/top/layer_rc.tcl \
	  $(TOP_CONFIG) flow/common/asap7.mk \
	  -- $(ECO_TOP_SETTINGS)

$(ECO_TOP)/round/done: $(ECO_TOP)/round/inputs.sha256
	rm -rf $@ $(ECO_TOP_ORFS) $(ECO_TOP_REPORTS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS)
	$(ECO_TOP_RUN) WORK_HOME=$(abspath $(ECO_TOP_ORFS)) ECO_SDC=$(abspath flow/top/layout.sdc) \
	  ECO_START_DB=$(abspath $(TOP_RESULTS))/6_final.odb ECO_START_SPEF=$(abspath $(TOP_RESULTS))/6_final.spef \
	  run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) > $(ECO_TOP)/round/round.log 2>&1 \
	  || (tail -30 $(ECO_TOP)/round/round.log; exit 1)
	cat $(ECO_TOP_REPORTS)/before.txt
	head -1 $(ECO_TOP_REPORTS)/changes.txt
	touch $@

# extraction, final timing at each corner, and the layout stream with the slice's merged in
top-eco-final: $(ECO_TOP_FINAL)/lde_top.gds

$(ECO_TOP_FINAL)/inputs.sha256: $(ECO_TOP)/round/done eco-force
	@$(ECO_STAMP) $@ $(ECO_CONSTRAINTS)/lde_top_func.sdc $(ECO_TOP_SLICE_VIEWS) $(ECO_SLICE_ABSTRACT)/lde_slice.gds \
	  flow/eco/after.tcl flow/eco/common.tcl flow/eco/settings.mk flow/top/layout.sdc flow/top/layer_rc.tcl $(TOP_CONFIG) \
	  flow/common/asap7.mk -- $(ECO_TOP_SETTINGS)

$(ECO_TOP_FINAL)/lde_top.gds: $(ECO_TOP_FINAL)/inputs.sha256 $(ECO_TOP)/round/done
	mkdir -p $(ECO_TOP_FINAL)
	rm -f $(ECO_TOP_FINAL)/lde_top.*
	$(ECO_TOP_RUN) WORK_HOME=$(abspath $(ECO_TOP_ORFS)) do-6_report > $(ECO_TOP_FINAL)/flow.log 2>&1 \
	  || (tail -30 $(ECO_TOP_FINAL)/flow.log; exit 1)
	$(ECO_TOP_RUN) WORK_HOME=$(abspath $(ECO_TOP_ORFS)) run RUN_SCRIPT=$(abspath flow/eco/after.tcl) \
	  > $(ECO_TOP_FINAL)/after.log 2>&1 || (tail -30 $(ECO_TOP_FINAL)/after.log; exit 1)
	$(ECO_TOP_RUN) WORK_HOME=$(abspath $(ECO_TOP_ORFS)) do-gds > $(ECO_TOP_FINAL)/gds.log 2>&1 \
	  || (tail -30 $(ECO_TOP_FINAL)/gds.log; exit 1)
	for kind in def v spef sdc; do cp $(ECO_TOP_RESULTS)/6_final.$$kind $(ECO_TOP_FINAL)/lde_top.$$kind; done
	cat $(ECO_TOP_REPORTS)/after.txt
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

# the round's netlist against the frozen one
top-eco-equiv: $(ECO_TOP)/equiv/passed

$(ECO_TOP)/equiv/inputs.sha256: $(ECO_TOP_FINAL)/lde_top.gds eco-force
	@$(ECO_STAMP) $@ $(TOP_FINAL).v $(ECO_TOP_FINAL)/lde_top.v $(ECO_SLICE_ABSTRACT)/lde_slice_slow.lib tools/eco_equiv.py \
	  tools/eco_equiv_job.yaml -- $(EQUIV_EXE) $(ASAP7_SLOW_LIBS) $(CONTEXT_RAM_LIB) $(ECO_JOBS)

$(ECO_TOP)/equiv/passed: $(ECO_TOP)/equiv/inputs.sha256
	rm -f $@
	$(ECO_EQUIV) --top lde_top --work $(ECO_TOP)/equiv --golden $(TOP_FINAL).v \
	  --candidate $(ECO_TOP_FINAL)/lde_top.v --clock clk --clock hclk --constant scan_en=0 \
	  $(foreach lib,$(ASAP7_SLOW_LIBS) $(CONTEXT_RAM_LIB) $(ECO_SLICE_ABSTRACT)/lde_slice_slow.lib,--lib $(lib)) \
	  > $(ECO_TOP)/equiv.log 2>&1 || (tail -30 $(ECO_TOP)/equiv.log; exit 1)
	tail -3 $(ECO_TOP)/equiv.log
	touch $@

top-eco: top-eco-final top-eco-equiv

# each check of a round must fail on a kept bad input: a round's netlist with one AND gate made an OR, and a slice
# round held to a share of changed cells below the one it needs
ECO_CASES = $(ECO_BUILD)/cases

eco-cases: $(ECO_SLICE_FINAL)/lde_slice.gds
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)/round/results
	sed -f tests/cases/eco/equiv_and_to_or.sed $(ECO_SLICE_FINAL)/lde_slice.v > $(ECO_CASES)/lde_slice.v
	if cmp -s $(ECO_SLICE_FINAL)/lde_slice.v $(ECO_CASES)/lde_slice.v; then echo "eco-cases: the gate was not changed"; exit 1; fi
	if $(ECO_EQUIV) --top lde_slice --work $(ECO_CASES)/equiv --golden $(SLICE_FINAL)/lde_slice.v \
	  --candidate $(ECO_CASES)/lde_slice.v --clock clk --constant scan_en=0 \
	  $(foreach lib,$(ASAP7_SLOW_LIBS) $(BANK_RAM_LIB),--lib $(lib)) > $(ECO_CASES)/equiv.log 2>&1; then \
	  echo "eco-cases: the changed gate was proved equal"; exit 1; \
	fi
	grep -h "Verdict\|^equiv:" $(ECO_CASES)/equiv.log
	if $(ECO_SLICE_RUN) WORK_HOME=$(abspath $(ECO_CASES))/round ECO_SDC=$(abspath flow/slice/layout.sdc) \
	  ECO_START_DB=$(abspath $(SLICE_RESULTS))/6_final.odb ECO_START_SPEF=$(abspath $(SLICE_RESULTS))/6_final.spef \
	  ECO_REPORTS=$(abspath $(ECO_CASES))/round/reports ECO_TOUCH_LIMIT=0.05 \
	  run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) > $(ECO_CASES)/round.log 2>&1; then \
	  echo "eco-cases: the round passed a limit of 0.05% of the cells"; exit 1; \
	fi
	grep -h "FLW-0930" $(ECO_CASES)/round.log

endif
