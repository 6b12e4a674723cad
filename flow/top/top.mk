include tools/tools.mk
include tools/top_layout.mk
include flow/common/asap7.mk

TOP_BUILD = build/top
TOP_JOBS = 4
TOP_CONFIG = flow/top/config.mk
TOP_RTL = $(shell $(PYTHON) flow/common/design_files.py design.json)
TOP_NETLIST = $(TOP_BUILD)/synth/lde_top.v
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/asap7/lde_top/base
TOP_PLACED = $(TOP_BUILD)/place/lde_top.def
TOP_PLACED_NETLIST = $(TOP_BUILD)/place/lde_top.v
TOP_SYNTH_DONT_USE = $(ASAP7_DONT_USE) SDF*
TOP_FLOW_DONT_USE = $(ASAP7_DONT_USE) ICG*
CONTEXT_RAM = fakeram7_2048x39
CONTEXT_RAM_LIB = $(ASAP7_LIB_DIR)/$(CONTEXT_RAM).lib
CONTEXT_RAM_LEF = $(ASAP7_DIR)/lef/$(CONTEXT_RAM).lef
STAMP = $(PYTHON) flow/common/stamp.py

# inputs of every layout stage; a stage runs again when the content of its stamp's files or settings changes, or
# when the stage before it ran again, whose results it takes from the flow's work folder
TOP_LAYOUT_SETTINGS = $(OPENROAD_EXE) $(TOP_JOBS) $(TOP_FLOW_DONT_USE)
TOP_LAYOUT_CONFIG = $(TOP_CONFIG) flow/common/asap7.mk flow/top/layer_rc.tcl $(TOP_SLICE_VIEWS)

# slice abstract, one Liberty view a corner; the stamps name the views by their path in the tree
SLICE_ABSTRACT ?= build/slice/abstract
TOP_SLICE_VIEWS = $(addprefix $(SLICE_ABSTRACT)/,lde_slice.lef lde_slice_slow.lib lde_slice_fast.lib)
export TOP_SLICE_LEF = $(abspath $(SLICE_ABSTRACT)/lde_slice.lef)
export TOP_SLICE_LIB_SLOW = $(abspath $(SLICE_ABSTRACT)/lde_slice_slow.lib)
export TOP_SLICE_LIB_FAST = $(abspath $(SLICE_ABSTRACT)/lde_slice_fast.lib)
export TOP_SLICE_GDS = $(wildcard $(abspath $(SLICE_ABSTRACT)/lde_slice.gds))
TOP_HAVE_SLICE = $(wildcard $(TOP_SLICE_LEF))

# the flow's own make, apart from any caller's flags; its stages run on dates, so each run starts clean
TOP_ORFS_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) NUM_CORES=$(TOP_JOBS) OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS="$(TOP_FLOW_DONT_USE)"

.PHONY: top-synth top-place top-early top-check top-cts top-grt top-route top-final top-picture top-force

top-force:

# synthesis, with the slices as instances of their abstract
top-synth: $(TOP_NETLIST)

$(TOP_BUILD)/synth/inputs.sha256: top-force
	@test -n "$(TOP_RTL)"
	@$(STAMP) $@ design.json $(TOP_RTL) constraints/lde_top_func.sdc tools/synth_top.tcl \
	  $(if $(TOP_HAVE_SLICE),$(SLICE_ABSTRACT)/lde_slice_slow.lib) \
	  -- $(SYNTH_EXE) $(ASAP7_SLOW_LIBS) $(CONTEXT_RAM_LIB) $(TOP_SYNTH_DONT_USE) $(TOP_JOBS)

$(TOP_NETLIST): $(TOP_BUILD)/synth/inputs.sha256
	rm -rf $(TOP_BUILD)/synth/stages $(TOP_BUILD)/synth/reports $@
	SYNTH_TOP=lde_top SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_THREADS=$(TOP_JOBS) \
	  SYNTH_SDC=constraints/lde_top_func.sdc SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=lde_slice \
	  SYNTH_LIBS="$(ASAP7_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(CONTEXT_RAM_LIB) $(if $(TOP_HAVE_SLICE),$(TOP_SLICE_LIB_SLOW))" \
	  SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	  $(SYNTH_EXE) tools/synth_top.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -30 $(TOP_BUILD)/synth/synth.log; exit 1)
	@head -5 $(TOP_BUILD)/synth/reports/results.txt

# floorplan, scan, global and detailed placement
TOP_PLACE_SCRIPTS = $(addprefix flow/top/,floorplan.tcl pdn.tcl placed.tcl regions.tcl scan_stitch.tcl scan_swap.tcl tapcell.tcl) \
  $(addprefix flow/common/,checks.tcl check_constraints.tcl check_macros.tcl check_supply.tcl scan_stitch.tcl scan_swap.tcl)

top-place: $(TOP_PLACED)

$(TOP_BUILD)/place/inputs.sha256: $(TOP_NETLIST) top-force
	@test -n "$(TOP_HAVE_SLICE)" || (echo "top-place: no slice abstract at $(TOP_SLICE_LEF)"; exit 1)
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_LAYOUT_CONFIG) $(TOP_PLACE_SCRIPTS) flow/top/layout.sdc constraints/lde_top_func.sdc \
	  -- $(TOP_LAYOUT_SETTINGS)

$(TOP_PLACED): $(TOP_BUILD)/place/inputs.sha256
	rm -rf $(TOP_ORFS) $(TOP_PLACED) $(TOP_PLACED_NETLIST)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp flow/top/layout.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS_MAKE) WORK_HOME=$(abspath $(TOP_ORFS)) \
	  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc \
	  place > $(TOP_BUILD)/place/flow.log 2>&1 || (tail -40 $(TOP_BUILD)/place/flow.log; exit 1)
	cp $(TOP_RESULTS)/3_place.v $(TOP_PLACED_NETLIST)
	cp $(TOP_RESULTS)/3_place.def $(TOP_PLACED)

# constraints and taps of the placed design; of the synthesized netlist while the slice abstract is missing
TOP_EARLY_INPUT = $(if $(TOP_HAVE_SLICE),$(TOP_PLACED),$(TOP_NETLIST))

top-early: $(TOP_EARLY_INPUT)
	signoff run signoff/lde_top.toml -j $(TOP_JOBS) --early $(TOP_EARLY_INPUT) --out build/signoff/top_early

# outline, slices, context macros, channels, pins, layers and chains of the placed design
TOP_CHECK = $(PYTHON) scripts/check_top_floorplan.py --config $(TOP_CONFIG) --lef $(CONTEXT_RAM_LEF)

top-check: $(TOP_PLACED)
	$(TOP_CHECK) --def $(TOP_PLACED) --lef $(TOP_SLICE_LEF)
	@if $(TOP_CHECK) --def tests/cases/top_floorplan_bad.def --lef tests/cases/top_floorplan_slice.lef \
	  > $(TOP_BUILD)/check_bad_case.log 2>&1; then \
	  echo "top-check: the bad case tests/cases/top_floorplan_bad.def passed"; exit 1; \
	else \
	  echo "top-check: the bad case fails as it must:"; grep FAIL $(TOP_BUILD)/check_bad_case.log; \
	fi

# clock tree and the repair that follows it
TOP_CTS = $(TOP_BUILD)/cts/done
TOP_ORFS_STEP = $(TOP_ORFS_MAKE) WORK_HOME=$(abspath $(TOP_ORFS)) \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

top-cts: $(TOP_CTS)

$(TOP_BUILD)/cts/inputs.sha256: $(TOP_PLACED) top-force
	@$(STAMP) $@ $(TOP_LAYOUT_CONFIG) flow/common/cts_setup.tcl flow/top/cts_repair.tcl flow/common/cts_repair.tcl \
	  flow/common/clock_report.tcl flow/common/checks.tcl flow/top/layout.sdc constraints/lde_top_func.sdc \
	  -- $(TOP_LAYOUT_SETTINGS) $(TOP_CTS_TOOL_ARGS)

$(TOP_CTS): $(TOP_BUILD)/cts/inputs.sha256 $(TOP_PLACED)
	rm -f $@ $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS_STEP) do-cts > $(TOP_BUILD)/cts/flow.log 2>&1 || (tail -40 $(TOP_BUILD)/cts/flow.log; exit 1)
	cat $(TOP_ORFS)/reports/asap7/lde_top/base/4_cts_port_skew.txt
	touch $@

# global routing, with repair on its parasitics
TOP_GRT = $(TOP_BUILD)/grt/done

top-grt: $(TOP_GRT)

$(TOP_BUILD)/grt/inputs.sha256: $(TOP_CTS) top-force
	@$(STAMP) $@ $(TOP_LAYOUT_CONFIG) -- $(TOP_LAYOUT_SETTINGS)

$(TOP_GRT): $(TOP_BUILD)/grt/inputs.sha256 $(TOP_CTS)
	mkdir -p $(TOP_BUILD)/grt
	rm -f $@ $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS_STEP) do-5_1_grt > $(TOP_BUILD)/grt/flow.log 2>&1 || (tail -40 $(TOP_BUILD)/grt/flow.log; exit 1)
	tail -12 $(TOP_ORFS)/reports/asap7/lde_top/base/congestion.rpt 2>/dev/null || true
	touch $@

# detailed routing and filler cells; the DEF of the routed top waits here until the slice's layout exists
TOP_ROUTED = $(TOP_BUILD)/route/lde_top.def

top-route: $(TOP_ROUTED)

$(TOP_BUILD)/route/inputs.sha256: $(TOP_GRT) top-force
	@$(STAMP) $@ $(TOP_LAYOUT_CONFIG) -- $(TOP_LAYOUT_SETTINGS)

$(TOP_ROUTED): $(TOP_BUILD)/route/inputs.sha256 $(TOP_GRT)
	mkdir -p $(TOP_BUILD)/route
	rm -f $@ $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(TOP_ORFS_STEP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_BUILD)/route/flow.log 2>&1 || \
	  (tail -40 $(TOP_BUILD)/route/flow.log; exit 1)
	$(TOP_ORFS_STEP) 5_route.odb.def >> $(TOP_BUILD)/route/flow.log 2>&1
	cp $(TOP_RESULTS)/5_route.odb.def $@

# metal fill, final reports, extraction and the GDS with the slice's layout merged in
TOP_FINAL = $(TOP_BUILD)/final/lde_top

top-final: $(TOP_FINAL).gds

$(TOP_BUILD)/final/inputs.sha256: $(TOP_ROUTED) top-force
	@test -n "$(TOP_SLICE_GDS)" || (echo "top-final: no slice layout at $(SLICE_ABSTRACT)/lde_slice.gds"; exit 1)
	@$(STAMP) $@ $(TOP_LAYOUT_CONFIG) $(SLICE_ABSTRACT)/lde_slice.gds -- $(TOP_LAYOUT_SETTINGS)

$(TOP_FINAL).gds: $(TOP_BUILD)/final/inputs.sha256 $(TOP_ROUTED)
	mkdir -p $(TOP_BUILD)/final
	rm -f $(TOP_FINAL).* $(TOP_RESULTS)/6_*
	$(TOP_ORFS_STEP) do-finish do-gds > $(TOP_BUILD)/final/flow.log 2>&1 || (tail -40 $(TOP_BUILD)/final/flow.log; exit 1)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL).def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL).v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL).spef
	cp $(TOP_RESULTS)/6_final.gds $@

# picture of a layout, and of its congestion after a fresh global route
TOP_PICTURE_DEF ?= $(TOP_FINAL).def
TOP_PICTURE ?= runs/top_layout.png
TOP_PICTURE_WIDTH ?= 600
TOP_PICTURE_CONGESTION ?= 0
TOP_PICTURE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(ASAP7_FLAVOURS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(CONTEXT_RAM_LEF) $(TOP_SLICE_LEF)

top-picture:
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_PICTURE_DEF) PICTURE_OUT=$(abspath $(TOP_PICTURE)) \
	  PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) PICTURE_CONGESTION=$(TOP_PICTURE_CONGESTION) PICTURE_HIDDEN= PICTURE_VIEWER=1 \
	  PLATFORM_DIR=$(ASAP7_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOP_JOBS) -exit flow/common/picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1 || (tail -20 $(TOP_BUILD)/picture.log; exit 1)
	ls -l $(TOP_PICTURE)
