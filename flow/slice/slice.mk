include tools/tools.mk
include flow/common/asap7.mk

SLICE_BUILD = build/slice
SLICE_JOBS = 8
SLICE_CONFIG = flow/slice/config.mk
SLICE_RTL = $(shell $(PYTHON) flow/common/design_files.py designs/lde_slice.json)
SLICE_NETLIST = $(SLICE_BUILD)/synth/lde_slice.v
SLICE_RTL_COPY = $(addprefix $(SLICE_BUILD)/synth/,$(SLICE_RTL))
SLICE_ORFS = $(SLICE_BUILD)/orfs
SLICE_RESULTS = $(SLICE_ORFS)/results/asap7/lde_slice/base
SLICE_PLACED = $(SLICE_BUILD)/place/lde_slice.def
SLICE_PLACED_NETLIST = $(SLICE_BUILD)/place/lde_slice.v
SLICE_ABSTRACT = $(SLICE_BUILD)/abstract
SLICE_SYNTH_DONT_USE = $(ASAP7_DONT_USE) SDF*
SLICE_FLOW_DONT_USE = $(ASAP7_DONT_USE) ICG*
SLICE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(ASAP7_FLAVOURS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(BANK_RAM_LEF)
STAMP = $(PYTHON) flow/common/stamp.py

# inputs of every layout stage; a stage runs again when the content of its stamp's files or settings changes, or
# when the stage before it ran again, whose results it takes from the flow's work folder
SLICE_LAYOUT_SETTINGS = $(OPENROAD_EXE) $(SLICE_FLOW_DONT_USE) $(SLICE_FLOW_ARGS) $(SLICE_JOBS)
SLICE_LAYOUT_CONFIG = $(SLICE_CONFIG) $(SLICE_ROUTE_CONFIG) flow/common/asap7.mk

# the flow's own make, apart from any caller's flags; its stages run on dates, so each run starts clean
SLICE_ORFS_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(SLICE_JOBS) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(SLICE_FLOW_DONT_USE)" $(SLICE_FLOW_ARGS)
SLICE_ORFS_MAKE = $(SLICE_ORFS_RUN) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG))

# stages past placement go on in the placement's work folder, each from the database that the one before saved
SLICE_ROUTE_CONFIG = flow/slice/route.mk
SLICE_ORFS_STEP = $(SLICE_ORFS_RUN) DESIGN_CONFIG=$(abspath $(SLICE_ROUTE_CONFIG)) WORK_HOME=$(abspath $(SLICE_ORFS)) \
  -o $(abspath $(SLICE_RESULTS))/1_2_yosys.v -o $(abspath $(SLICE_RESULTS))/1_2_yosys.sdc
SLICE_REPORTS = $(SLICE_ORFS)/reports/asap7/lde_slice/base
SLICE_LOGS = $(SLICE_ORFS)/logs/asap7/lde_slice/base
SLICE_FINAL = $(SLICE_BUILD)/final
SLICE_VIEWS = $(SLICE_BUILD)/views

.PHONY: slice-synth slice-place slice-early slice-equiv slice-check-floorplan slice-check-floorplan-cases \
  slice-flow-cases slice-congestion slice-cts slice-grt slice-route slice-fill slice-final slice-gds slice-abstract \
  slice-picture slice-layout slice-force

slice-force:

# synthesis
slice-synth: $(SLICE_NETLIST)

$(SLICE_BUILD)/synth/inputs.sha256: slice-force
	@test -n "$(SLICE_RTL)"
	@$(STAMP) $@ designs/lde_slice.json $(SLICE_RTL) constraints/lde_slice_func.sdc tools/synth.tcl \
	  -- $(SYNTH_EXE) $(ASAP7_SLOW_LIBS) $(BANK_RAM_LIB) $(SLICE_SYNTH_DONT_USE) $(SLICE_JOBS)

# the RTL is copied first, so that the proof after layout compares the text that was built
$(SLICE_NETLIST): $(SLICE_BUILD)/synth/inputs.sha256
	rm -rf $(SLICE_BUILD)/synth/stages $(SLICE_BUILD)/synth/reports $(SLICE_BUILD)/synth/rtl $@
	for file in $(SLICE_RTL); do mkdir -p $(SLICE_BUILD)/synth/$$(dirname $$file); cp $$file $(SLICE_BUILD)/synth/$$file; done
	SYNTH_TOP=lde_slice SYNTH_OUT=$(SLICE_BUILD)/synth SYNTH_THREADS=$(SLICE_JOBS) \
	  SYNTH_SDC=constraints/lde_slice_func.sdc SYNTH_RTL="$(SLICE_RTL_COPY)" \
	  SYNTH_LIBS="$(ASAP7_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(BANK_RAM_LIB)" SYNTH_DONT_USE="$(SLICE_SYNTH_DONT_USE)" \
	  $(SYNTH_BLOCK) > $(SLICE_BUILD)/synth/synth.log 2>&1 || (tail -30 $(SLICE_BUILD)/synth/synth.log; exit 1)

# floorplan, scan, global and detailed placement
SLICE_PLACE_SCRIPTS = $(addprefix flow/slice/,check_placed.tcl congestion.tcl macros.tcl pdn.tcl pins.tcl repair_placed.tcl \
  scan_stitch.tcl scan_swap.tcl taps.tcl) \
  $(addprefix flow/common/,checks.tcl check_constraints.tcl check_macros.tcl check_supply.tcl scan_stitch.tcl scan_swap.tcl)

slice-place: $(SLICE_PLACED)

$(SLICE_BUILD)/place/inputs.sha256: $(SLICE_NETLIST) slice-force
	@$(STAMP) $@ $(SLICE_NETLIST) $(SLICE_CONFIG) $(SLICE_PLACE_SCRIPTS) flow/slice/layout.sdc \
	  flow/common/asap7.mk constraints/lde_slice_func.sdc \
	  -- $(SLICE_LAYOUT_SETTINGS)

$(SLICE_PLACED): $(SLICE_BUILD)/place/inputs.sha256
	rm -rf $(SLICE_ORFS) $(SLICE_PLACED) $(SLICE_PLACED_NETLIST)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp flow/slice/layout.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS_MAKE) WORK_HOME=$(abspath $(SLICE_ORFS)) \
	  -o $(abspath $(SLICE_RESULTS))/1_2_yosys.v -o $(abspath $(SLICE_RESULTS))/1_2_yosys.sdc \
	  place > $(SLICE_BUILD)/place/flow.log 2>&1 || (tail -40 $(SLICE_BUILD)/place/flow.log; exit 1)
	cp $(SLICE_RESULTS)/3_place.v $(SLICE_PLACED_NETLIST)
	cp $(SLICE_RESULTS)/3_place.def $(SLICE_PLACED)

# global routing overflow of the placed design
slice-congestion: $(SLICE_PLACED)
	SLICE_PLACED_DB=$(SLICE_RESULTS)/3_place.odb SLICE_CONGESTION=$(SLICE_BUILD)/place/congestion.rpt \
	  PLATFORM_DIR=$(ASAP7_DIR) $(OPENROAD_EXE) -threads $(SLICE_JOBS) -exit flow/slice/congestion.tcl \
	  > $(SLICE_BUILD)/place/congestion.log 2>&1 || (tail -20 $(SLICE_BUILD)/place/congestion.log; exit 1)
	@echo "congested gcell edges: $$(grep -c 'violation type' $(SLICE_BUILD)/place/congestion.rpt)"

# constraints and taps of the placed design
slice-early: $(SLICE_PLACED)
	signoff run signoff/lde_slice.toml --early $(SLICE_PLACED) --out build/signoff/slice_early

# the last netlist of the flow against the RTL, scan stitched and held off
slice-equiv: $(SLICE_BUILD)/equiv/passed

$(SLICE_BUILD)/equiv/inputs.sha256: $(SLICE_PLACED) slice-force
	@$(STAMP) $@ $(SLICE_PLACED_NETLIST) $(SLICE_RTL_COPY) tools/equiv.py tools/equiv_job.yaml \
	  -- $(EQUIV_EXE) $(SYNTH_EXE) $(ASAP7_SLOW_LIBS) $(BANK_RAM_LIB)

$(SLICE_BUILD)/equiv/passed: $(SLICE_BUILD)/equiv/inputs.sha256
	rm -f $@
	$(EQUIV_BLOCK) --top lde_slice --work $(SLICE_BUILD)/equiv --netlist $(SLICE_PLACED_NETLIST) \
	  --stages $(SLICE_BUILD)/synth/stages --clock clk --constant scan_en=0 --remove-port scan_out \
	  --threads $(SLICE_JOBS) --budget 3600 $(foreach lib,$(ASAP7_SLOW_LIBS) $(BANK_RAM_LIB),--lib $(lib)) \
	  $(SLICE_RTL_COPY) > $(SLICE_BUILD)/equiv.log 2>&1 || (tail -30 $(SLICE_BUILD)/equiv.log; exit 1)
	tail -3 $(SLICE_BUILD)/equiv.log
	touch $@

# outline, macros, pins, keep-outs, chains and layers of the placed design against the floorplan
slice-check-floorplan: $(SLICE_PLACED)
	$(PYTHON) scripts/check_floorplan.py --def $(SLICE_PLACED) --config $(SLICE_CONFIG) \
	  --macro-master $(BANK_RAM) $(foreach lef,$(SLICE_LEFS),--lef $(lef))

# the check must fail on each kept bad input
slice-check-floorplan-cases:
	for case in tests/cases/check_floorplan/*.def; do \
	  if $(PYTHON) scripts/check_floorplan.py --def $$case --config $(SLICE_CONFIG) \
	    --macro-master $(BANK_RAM) $(foreach lef,$(SLICE_LEFS),--lef $(lef)) > $(SLICE_BUILD)/$$(basename $$case).log; then \
	    echo "$$case passed the floorplan check"; exit 1; \
	  fi; \
	  grep FAIL $(SLICE_BUILD)/$$(basename $$case).log | head -3; \
	done

# the flow must stop at each kept bad input, at the stage that checks it
SLICE_FLOW_CASES = port_typo.sdc:1_synth unconstrained_results.sdc:1_synth \
  overlapping_macros.tcl:2_2_floorplan_macro pdn_taps_only_ground.tcl:2_4_floorplan_pdn

slice-flow-cases: $(SLICE_NETLIST)
	for item in $(SLICE_FLOW_CASES); do \
	  case=$${item%%:*}; stage=$${item##*:}; \
	  work=$(SLICE_BUILD)/cases/$$case; results=$$work/results/asap7/lde_slice/base; \
	  rm -rf $$work; mkdir -p $$results; \
	  cp $(SLICE_NETLIST) $$results/1_2_yosys.v; \
	  cp flow/slice/layout.sdc $$results/1_2_yosys.sdc; \
	  override=""; \
	  case $$case in \
	    *.sdc) cp tests/cases/flow_checks/$$case $$results/1_2_yosys.sdc;; \
	    pdn_*) override="PDN_TCL=$(abspath tests/cases/flow_checks)/$$case";; \
	    *) override="MACRO_PLACEMENT_TCL=$(abspath tests/cases/flow_checks)/$$case";; \
	  esac; \
	  if $(SLICE_ORFS_MAKE) WORK_HOME=$(abspath $(SLICE_BUILD))/cases/$$case $$override \
	    -o $(abspath $(SLICE_BUILD))/cases/$$case/results/asap7/lde_slice/base/1_2_yosys.v \
	    -o $(abspath $(SLICE_BUILD))/cases/$$case/results/asap7/lde_slice/base/1_2_yosys.sdc \
	    $(abspath $(SLICE_BUILD))/cases/$$case/results/asap7/lde_slice/base/$$stage.odb > $$work/flow.log 2>&1; then \
	    echo "$$case: the flow did not stop"; exit 1; \
	  fi; \
	  echo "$$case: stopped at $$stage"; grep -h "FLW-090\|ERROR" $$work/flow.log | head -2; \
	done

# clock tree, with the bank macros on the register tree and repair against the tree's own arrivals
SLICE_CTS = $(SLICE_BUILD)/cts/done

slice-cts: $(SLICE_CTS)

$(SLICE_BUILD)/cts/inputs.sha256: $(SLICE_PLACED) slice-force
	@$(STAMP) $@ $(SLICE_LAYOUT_CONFIG) flow/slice/layout.sdc constraints/lde_slice_func.sdc flow/common/cts_setup.tcl \
	  flow/slice/cts_repair.tcl flow/common/cts_repair.tcl flow/common/clock_report.tcl flow/common/checks.tcl \
	  -- $(SLICE_LAYOUT_SETTINGS) $(SLICE_CTS_TOOL_ARGS)

$(SLICE_CTS): $(SLICE_BUILD)/cts/inputs.sha256 $(SLICE_PLACED)
	mkdir -p $(dir $@)
	rm -f $@ $(SLICE_RESULTS)/4_* $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(SLICE_ORFS_STEP) do-cts > $(dir $@)flow.log 2>&1 || (tail -40 $(dir $@)flow.log; exit 1)
	cat $(SLICE_REPORTS)/4_cts_port_skew.txt
	touch $@

# global routing, with repair on its parasitics
SLICE_GRT = $(SLICE_BUILD)/grt/done

slice-grt: $(SLICE_GRT)

$(SLICE_BUILD)/grt/inputs.sha256: $(SLICE_CTS) slice-force
	@$(STAMP) $@ $(SLICE_LAYOUT_CONFIG) flow/slice/grt_report.tcl flow/common/clock_report.tcl -- $(SLICE_LAYOUT_SETTINGS)

$(SLICE_GRT): $(SLICE_BUILD)/grt/inputs.sha256 $(SLICE_CTS)
	mkdir -p $(dir $@)
	rm -f $@ $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(SLICE_ORFS_STEP) do-5_1_grt > $(dir $@)flow.log 2>&1 || (tail -40 $(dir $@)flow.log; exit 1)
	@echo "congested gcell edges: $$(grep -c 'violation type' $(SLICE_REPORTS)/congestion.rpt)"
	touch $@

# detailed routing, then antenna check and repair
SLICE_ROUTE = $(SLICE_BUILD)/route/done

slice-route: $(SLICE_ROUTE)

$(SLICE_BUILD)/route/inputs.sha256: $(SLICE_GRT) slice-force
	@$(STAMP) $@ $(SLICE_LAYOUT_CONFIG) -- $(SLICE_LAYOUT_SETTINGS)

$(SLICE_ROUTE): $(SLICE_BUILD)/route/inputs.sha256 $(SLICE_GRT)
	mkdir -p $(dir $@)
	rm -f $@ $(SLICE_RESULTS)/5_2_* $(SLICE_RESULTS)/5_3_* $(SLICE_RESULTS)/5_route* $(SLICE_RESULTS)/6_*
	$(SLICE_ORFS_STEP) do-5_2_route > $(dir $@)flow.log 2>&1 || (tail -40 $(dir $@)flow.log; exit 1)
	grep -h "Number of violations\|Total wire length =\|Total number of vias" $(SLICE_LOGS)/5_2_route.log | tail -3
	touch $@

# filler cells in every free site
SLICE_FILL = $(SLICE_BUILD)/fill/done

slice-fill: $(SLICE_FILL)

$(SLICE_BUILD)/fill/inputs.sha256: $(SLICE_ROUTE) slice-force
	@$(STAMP) $@ $(SLICE_LAYOUT_CONFIG) -- $(SLICE_LAYOUT_SETTINGS)

$(SLICE_FILL): $(SLICE_BUILD)/fill/inputs.sha256 $(SLICE_ROUTE)
	mkdir -p $(dir $@)
	rm -f $@ $(SLICE_RESULTS)/5_3_* $(SLICE_RESULTS)/5_route* $(SLICE_RESULTS)/6_*
	$(SLICE_ORFS_STEP) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  > $(dir $@)flow.log 2>&1 || (tail -40 $(dir $@)flow.log; exit 1)
	touch $@

# extraction and the final timing at each corner; DEF, netlist and parasitics at the paths that sign-off reads
slice-final: $(SLICE_FINAL)/lde_slice.def

$(SLICE_FINAL)/inputs.sha256: $(SLICE_FILL) slice-force
	@$(STAMP) $@ $(SLICE_LAYOUT_CONFIG) flow/slice/final_report.tcl flow/common/clock_report.tcl -- $(SLICE_LAYOUT_SETTINGS)

$(SLICE_FINAL)/lde_slice.def: $(SLICE_FINAL)/inputs.sha256 $(SLICE_FILL)
	mkdir -p $(SLICE_FINAL)
	rm -f $(SLICE_FINAL)/lde_slice.*
	$(SLICE_ORFS_STEP) do-6_final.sdc do-6_report > $(SLICE_FINAL)/flow.log 2>&1 || (tail -40 $(SLICE_FINAL)/flow.log; exit 1)
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/lde_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_FINAL)/lde_slice.spef
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_FINAL)/lde_slice.sdc
	cat $(SLICE_REPORTS)/6_final_port_skew.txt
	cp $(SLICE_RESULTS)/6_final.def $@

# layout stream, the cells' layouts merged in; the bank macros have no layout in the platform and stay empty
slice-gds: $(SLICE_FINAL)/lde_slice.gds

$(SLICE_FINAL)/gds_inputs.sha256: $(SLICE_FINAL)/lde_slice.def slice-force
	@$(STAMP) $@ $(SLICE_LAYOUT_CONFIG) -- $(SLICE_LAYOUT_SETTINGS)

$(SLICE_FINAL)/lde_slice.gds: $(SLICE_FINAL)/gds_inputs.sha256 $(SLICE_FINAL)/lde_slice.def
	rm -f $@
	$(SLICE_ORFS_STEP) do-gds > $(SLICE_FINAL)/gds.log 2>&1 || (tail -40 $(SLICE_FINAL)/gds.log; exit 1)
	cp $(SLICE_RESULTS)/6_final.gds $@

# timing and physical views for the top from the routed design, one corner a session, from constraints without
# the driving cell of the clock port, which the timing model would count into every arc; they are written aside
# and moved in whole, the LEF last, since the top takes the LEF as the sign that the views are complete
slice-abstract: $(SLICE_ABSTRACT)/lde_slice.lef

$(SLICE_BUILD)/abstract_inputs.sha256: $(SLICE_FINAL)/lde_slice.gds slice-force
	@$(STAMP) $@ $(SLICE_LAYOUT_CONFIG) -- $(SLICE_LAYOUT_SETTINGS)

$(SLICE_ABSTRACT)/lde_slice.lef: $(SLICE_BUILD)/abstract_inputs.sha256 $(SLICE_FINAL)/lde_slice.gds
	rm -rf $(SLICE_VIEWS)
	for corner in slow fast typical; do \
	  work=$(SLICE_VIEWS)/work_$$corner; \
	  results=$$work/results/asap7/lde_slice/base; \
	  mkdir -p $$results; \
	  cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $$results/; \
	  grep -v '^set_driving_cell' $(SLICE_RESULTS)/6_final.sdc > $$results/6_final.sdc; \
	  $(SLICE_ORFS_RUN) DESIGN_CONFIG=$(abspath $(SLICE_ROUTE_CONFIG)) WORK_HOME=$(abspath $(SLICE_VIEWS))/work_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=6_final do-generate_abstract > $(SLICE_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	  grep -q "read_spef" $(SLICE_VIEWS)/abstract_$$corner.log || (echo "$$corner view without parasitics"; exit 1); \
	  cp $$results/lde_slice_$$corner.lib $(SLICE_VIEWS)/; \
	  cp $$results/lde_slice.lef $(SLICE_VIEWS)/lde_slice_$$corner.lef; \
	done
	cmp $(SLICE_VIEWS)/lde_slice_slow.lef $(SLICE_VIEWS)/lde_slice_fast.lef
	cmp $(SLICE_VIEWS)/lde_slice_slow.lef $(SLICE_VIEWS)/lde_slice_typical.lef
	mkdir -p $(SLICE_ABSTRACT)
	for file in lde_slice.gds lde_slice_slow.lib lde_slice_fast.lib lde_slice_typical.lib lde_slice.lef; do \
	  case $$file in \
	    *.gds) cp $(SLICE_FINAL)/$$file $(SLICE_ABSTRACT)/.$$file;; \
	    *.lef) cp $(SLICE_VIEWS)/lde_slice_slow.lef $(SLICE_ABSTRACT)/.$$file;; \
	    *) cp $(SLICE_VIEWS)/$$file $(SLICE_ABSTRACT)/.$$file;; \
	  esac; \
	  mv -f $(SLICE_ABSTRACT)/.$$file $(SLICE_ABSTRACT)/$$file; \
	done
	rm -f $(SLICE_ABSTRACT)/lde_slice_slow.lef $(SLICE_ABSTRACT)/lde_slice_fast.lef $(SLICE_ABSTRACT)/lde_slice_typical.lef

# picture of the routed slice; the GUI renders without a display
slice-picture: $(SLICE_FINAL)/lde_slice.png

SLICE_PICTURE_SETTINGS = PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_WIDTH=560 PICTURE_CONGESTION=0 \
  PICTURE_HIDDEN="Layers/M1 Layers/V1 Layers/M2" PICTURE_VIEWER=0

$(SLICE_FINAL)/picture_inputs.sha256: $(SLICE_FINAL)/lde_slice.def slice-force
	@$(STAMP) $@ flow/common/picture.tcl -- $(SLICE_PICTURE_SETTINGS)

$(SLICE_FINAL)/lde_slice.png: $(SLICE_FINAL)/picture_inputs.sha256 $(SLICE_FINAL)/lde_slice.def
	$(SLICE_PICTURE_SETTINGS) PICTURE_DEF=$(SLICE_FINAL)/lde_slice.def PICTURE_OUT=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl > $(SLICE_FINAL)/picture.log 2>&1 \
	  || (tail -20 $(SLICE_FINAL)/picture.log; exit 1)

# the routed slice and its views
slice-layout: slice-abstract slice-picture
