ifndef HANDOFF_MK
HANDOFF_MK = 1

include flow/common/asap7.mk

# hand-off constraints of each revision, level and mode, from its routed layout at every corner
# A session with the project's constraints writes them with each mean-arrival budget as the list that it resolved
# to, and a session with the written ones must then give exactly the same port paths.
HANDOFF_SDC_BUILD = build/views
HANDOFF_SDC_JOBS = 2
HANDOFF_SDC_THREADS = 2
HANDOFF_SDC_RUN = openroad -no_init -threads $(HANDOFF_SDC_THREADS) -exit flow/common/handoff_sdc.tcl
HANDOFF_SDC_CORNERS = slow fast typical
HANDOFF_SDC_LEVELS = lde_slice lde_top
HANDOFF_SDC_MODES = func shift
HANDOFF_SDC_REVISIONS = 850 880

# routed layout of each revision and level, the slice views that the top reads, and the constraints
handoff_layout_850_lde_slice = $(SLICE_FINAL)/lde_slice
handoff_layout_850_lde_top = $(TOP_FINAL)
handoff_layout_880_lde_slice = $(ECO_SLICE_FINAL)/lde_slice
handoff_layout_880_lde_top = $(ECO_TOP_FINAL)/lde_top
handoff_abstract_850 = $(SLICE_ABSTRACT)
handoff_abstract_880 = $(ECO_SLICE_ABSTRACT)
handoff_constraints_850 = constraints
handoff_constraints_880 = $(ECO_CONSTRAINTS)
handoff_constraints_made_850 = constraints/$(1).sdc
handoff_constraints_made_880 = $(ECO_CONSTRAINTS)/done

# views of a revision $(1) and level $(2), the Liberty ones at corner $(3)
handoff_cell_corner_slow = SS
handoff_cell_corner_fast = FF
handoff_cell_corner_typical = TT
handoff_lefs = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(ASAP7_FLAVOURS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(if $(filter lde_top,$(2)),$(CONTEXT_RAM_LEF) $(handoff_abstract_$(1))/lde_slice.lef,$(BANK_RAM_LEF))
handoff_libs = $(call asap7_libs,$(handoff_cell_corner_$(3))) \
  $(if $(filter lde_top,$(2)),$(CONTEXT_RAM_LIB) $(handoff_abstract_$(1))/lde_slice_$(3).lib,$(BANK_RAM_LIB))
handoff_session = HANDOFF_LEFS="$(call handoff_lefs,$(1),$(2))" HANDOFF_CORNERS="$(HANDOFF_SDC_CORNERS)" \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(1),$(2),$(corner))") \
  HANDOFF_NETLIST=$(handoff_layout_$(1)_$(2)).v HANDOFF_SPEF=$(handoff_layout_$(1)_$(2)).spef HANDOFF_TOP=$(2)

# revision $(1), level $(2), mode $(3)
define handoff_sdc_rule
$(HANDOFF_SDC_BUILD)/$(1)/sdc/$(2)_$(3).sdc: $(handoff_layout_$(1)_$(2)).gds $(handoff_abstract_$(1))/lde_slice.lef \
  $(call handoff_constraints_made_$(1),$(2)_$(3)) flow/common/handoff_sdc.tcl scripts/compare_handoff_sdc.py \
  flow/common/handoff.mk
	rm -f $$@ $(HANDOFF_SDC_BUILD)/$(1)/sdc/$(2)_$(3)_*
	mkdir -p $(HANDOFF_SDC_BUILD)/$(1)/sdc
	@echo "hand-off constraints $(1) $(2) $(3), with the helper"
	@$(call handoff_session,$(1),$(2)) HANDOFF_SDC=$(handoff_constraints_$(1))/$(2)_$(3).sdc HANDOFF_OUT=$$@.part \
	  HANDOFF_REPORT=$$(basename $$@)_helper.txt $(HANDOFF_SDC_RUN) > $$(basename $$@)_helper.log 2>&1 \
	  || (tail -20 $$(basename $$@)_helper.log; exit 1)
	grep "^budget" $$(basename $$@)_helper.log
	@echo "hand-off constraints $(1) $(2) $(3), alone"
	@$(call handoff_session,$(1),$(2)) HANDOFF_SDC=$$@.part HANDOFF_REPORT=$$(basename $$@)_handoff.txt \
	  $(HANDOFF_SDC_RUN) > $$(basename $$@)_handoff.log 2>&1 || (tail -20 $$(basename $$@)_handoff.log; exit 1)
	$(PYTHON) scripts/compare_handoff_sdc.py --name "$(1) $(2) $(3)" --helper $$(basename $$@)_helper.txt \
	  --alone $$(basename $$@)_handoff.txt $(foreach corner,$(HANDOFF_SDC_CORNERS),--corner $(corner)) \
	  > $$(basename $$@)_compare.txt || (cat $$(basename $$@)_compare.txt; exit 1)
	tail -1 $$(basename $$@)_compare.txt
	mv $$@.part $$@
endef

HANDOFF_SDC_FILES = $(foreach revision,$(HANDOFF_SDC_REVISIONS),$(foreach level,$(HANDOFF_SDC_LEVELS), \
  $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_SDC_BUILD)/$(revision)/sdc/$(level)_$(mode).sdc)))

$(foreach revision,$(HANDOFF_SDC_REVISIONS),$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES), \
  $(eval $(call handoff_sdc_rule,$(revision),$(level),$(mode))))))

.PHONY: handoff-sdc handoff-sdc-files

# two sessions at a time
handoff-sdc:
	$(MAKE) -j $(HANDOFF_SDC_JOBS) handoff-sdc-files

handoff-sdc-files: $(HANDOFF_SDC_FILES)

endif
