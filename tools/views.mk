ifndef VIEWS_MK
VIEWS_MK = 1

include tools/tools.mk
include flow/common/asap7.mk

VIEWS_BUILD = build/views
VIEWS_JOBS = 4
VIEWS_RUN = $(OPENROAD_EXE) -no_init -threads $(VIEWS_JOBS) -exit
VIEWS_CORNERS = slow fast typical

# standard cells of each corner in the layout's flavours, and for the flat netlists the macros beside them
VIEWS_CELL_LIBS_slow = $(call asap7_libs,SS)
VIEWS_CELL_LIBS_fast = $(call asap7_libs,FF)
VIEWS_CELL_LIBS_typical = $(call asap7_libs,TT)
VIEWS_MACRO_LIBS = $(BANK_RAM_LIB) $(CONTEXT_RAM_LIB)

# each revision's routed top, slice views, routed slice, netlists and functional constraints
views_top_gds_850 = $(TOP_FINAL).gds
views_top_results_850 = $(TOP_RESULTS)
views_top_netlist_850 = $(TOP_FINAL).v
views_top_spef_850 = $(TOP_FINAL).spef
views_slice_abstract_850 = $(SLICE_ABSTRACT)
views_slice_final_850 = $(SLICE_FINAL)/lde_slice.def
views_slice_netlist_850 = $(SLICE_FINAL)/lde_slice.v
views_slice_spef_850 = $(SLICE_FINAL)/lde_slice.spef
views_constraints_850 = constraints/lde_top_func.sdc

views_top_gds_880 = $(ECO_TOP_FINAL)/lde_top.gds
views_top_results_880 = $(ECO_TOP_RESULTS)
views_top_netlist_880 = $(ECO_TOP_FINAL)/lde_top.v
views_top_spef_880 = $(ECO_TOP_FINAL)/lde_top.spef
views_slice_abstract_880 = $(ECO_SLICE_ABSTRACT)
views_slice_final_880 = $(ECO_SLICE_FINAL)/lde_slice.gds
views_slice_netlist_880 = $(ECO_SLICE_FINAL)/lde_slice.v
views_slice_spef_880 = $(ECO_SLICE_FINAL)/lde_slice.spef
views_constraints_880 = $(ECO_CONSTRAINTS)/lde_top_func.sdc

views_period = $$(sed -n 's/^set clk_period \([0-9]*\).*/\1/p' $(views_constraints_$(1)))
views_hclk_period = $$(sed -n 's/^set hclk_period \([0-9]*\).*/\1/p' $(views_constraints_$(1)))

.PHONY: top-views top-views-850 top-views-880

top-views: top-views-850 top-views-880

top-views-850: $(VIEWS_BUILD)/850/top/lde_top.lef $(VIEWS_BUILD)/850/readback.txt

top-views-880: $(VIEWS_BUILD)/880/top/lde_top.lef $(VIEWS_BUILD)/880/readback.txt

.SECONDEXPANSION:

# timing views of the routed top, one corner a session, from its final constraints without driving cells; the slow
# session, last, writes the abstract too, so the LEF marks a complete set
$(VIEWS_BUILD)/%/top/lde_top.lef: $$(views_top_gds_$$*) $$(views_slice_abstract_$$*)/lde_slice.lef flow/top/views.tcl tools/views.mk
	rm -rf $(VIEWS_BUILD)/$*/top
	mkdir -p $(VIEWS_BUILD)/$*/top
	grep -v '^set_driving_cell' $(views_top_results_$*)/6_final.sdc > $(VIEWS_BUILD)/$*/top/lde_top_views.sdc
	@$(foreach corner,typical fast slow,echo "top view $*, $(corner) corner"; VIEWS_CORNER=$(corner) \
	  VIEWS_LIBS="$(VIEWS_CELL_LIBS_$(corner)) $(CONTEXT_RAM_LIB) $(views_slice_abstract_$*)/lde_slice_$(corner).lib" \
	  VIEWS_DB=$(views_top_results_$*)/6_final.odb VIEWS_SDC=$(VIEWS_BUILD)/$*/top/lde_top_views.sdc \
	  VIEWS_SPEF=$(views_top_results_$*)/6_final.spef VIEWS_LIB=$(VIEWS_BUILD)/$*/top/lde_top_$(corner).lib \
	  VIEWS_LEF=$(if $(filter slow,$(corner)),$(VIEWS_BUILD)/$*/top/lde_top.lef) \
	  $(VIEWS_RUN) flow/top/views.tcl > $(VIEWS_BUILD)/$*/top/views_$(corner).log 2>&1 \
	  || (tail -20 $(VIEWS_BUILD)/$*/top/views_$(corner).log; exit 1);)
	grep -h "drivers without parasitics" $(VIEWS_BUILD)/$*/top/views_*.log

# each view read back at its corner against the routed netlists of the top and every slice with their parasitics
$(VIEWS_BUILD)/%/readback.txt: $(VIEWS_BUILD)/%/top/lde_top.lef $$(views_slice_final_$$*) \
  flow/top/view_timing.tcl scripts/view_timing.py tools/views.mk
	rm -rf $@ $(VIEWS_BUILD)/$*/readback
	mkdir -p $(VIEWS_BUILD)/$*/readback
	@$(foreach corner,$(VIEWS_CORNERS),$(foreach source,view flat,echo "read-back $*, $(corner) corner, $(source)"; \
	  VIEW_SOURCE=$(source) \
	  VIEW_LIBS="$(if $(filter view,$(source)),$(VIEWS_BUILD)/$*/top/lde_top_$(corner).lib,$(VIEWS_CELL_LIBS_$(corner)) $(VIEWS_MACRO_LIBS))" \
	  VIEW_TOP_NETLIST=$(views_top_netlist_$*) VIEW_SLICE_NETLIST=$(views_slice_netlist_$*) \
	  VIEW_TOP_SPEF=$(views_top_spef_$*) VIEW_SLICE_SPEF=$(views_slice_spef_$*) \
	  VIEW_PERIOD=$(call views_period,$*) VIEW_HCLK_PERIOD=$(call views_hclk_period,$*) \
	  VIEW_REPORT=$(VIEWS_BUILD)/$*/readback/$(source)_$(corner).txt VIEW_WORK=$(VIEWS_BUILD)/$*/readback/$(source)_$(corner) \
	  $(VIEWS_RUN) flow/top/view_timing.tcl > $(VIEWS_BUILD)/$*/readback/$(source)_$(corner).log 2>&1 \
	  || (tail -20 $(VIEWS_BUILD)/$*/readback/$(source)_$(corner).log; exit 1);))
	$(PYTHON) scripts/view_timing.py --revision $* $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) \
	  --view $(VIEWS_BUILD)/$*/readback/view_$(corner).txt --flat $(VIEWS_BUILD)/$*/readback/flat_$(corner).txt) > $@.part \
	  || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

endif
