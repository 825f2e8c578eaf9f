# HAND-OFF
# Each level's views, resolved constraints and timing reports are written into its own build folder,
# where the level's settings apply, and copied from there with the layout into the hand-off folder.
# The final netlists and SPEF files are written by the stage that writes 6_final.odb.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

.PHONY: handoff
handoff: $(HANDOFF)/prf_part/README.rst $(HANDOFF)/prf_top/README.rst

# TOP VIEWS
# The view stage of the partition, run on the top.
$(TOP)/prf_top.lef: $(TOP)/6_final.odb flow/common.tcl flow/part_views.tcl flow/abstract_antenna.tcl
	$(call run,VIEW=abstract $(OPENROAD) flow/part_views.tcl,$(TOP)/views_abstract.log)

$(TOP)/prf_top_%.lib: $(TOP)/6_final.odb $(PART)/prf_part_%.lib flow/common.tcl flow/part_views.tcl \
		constraints/prf_top.flow.sdc constraints/prf_top.sdc
	$(call run,VIEW=$* $(OPENROAD) flow/part_views.tcl,$(TOP)/views_$*.log)

# RESOLVED CONSTRAINTS
$(PART)/prf_part.%.sdc: $(PART)/6_final.odb flow/common.tcl flow/handoff_sdc.tcl constraints/prf_part.%.sdc \
		constraints/prf_part.sdc
	$(call run,MODE=$* $(OPENROAD) flow/handoff_sdc.tcl,$(PART)/sdc_$*.log)

$(TOP)/prf_top.%.sdc: $(TOP)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(PART)/prf_part_$(corner).lib) \
		flow/common.tcl flow/handoff_sdc.tcl constraints/prf_top.%.sdc constraints/prf_top.sdc
	$(call run,MODE=$* $(OPENROAD) flow/handoff_sdc.tcl,$(TOP)/sdc_$*.log)

# TIMING REPORTS
# One session a mode and corner, as sign-off times them. The stem is MODE_CORNER.
$(PART)/timing/%.rpt: $(PART)/6_final.odb flow/common.tcl flow/handoff_timing.tcl \
		$(foreach mode,$(HANDOFF_MODES),constraints/prf_part.$(mode).sdc) constraints/prf_part.sdc
	@mkdir -p $(@D)
	$(call run,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/handoff_timing.tcl,$(@D)/$*.log)

$(TOP)/timing/%.rpt: $(TOP)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(PART)/prf_part_$(corner).lib) \
		flow/common.tcl flow/handoff_timing.tcl $(foreach mode,$(HANDOFF_MODES),constraints/prf_top.$(mode).sdc) \
		constraints/prf_top.sdc
	@mkdir -p $(@D)
	$(call run,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/handoff_timing.tcl,$(@D)/$*.log)

# COLLECTION
# The virus run is the bench's +test=virus on the RTL, which reads its vectors from tests/cases/virus.
VIRUS_FILES := tb/prf_tb.sv $(wildcard tests/cases/virus/*) $(call design_files,$(TOP_JSON))

handoff_inputs = $(2)/6_final.odb $(2)/6_final.gds $(2)/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(2)/$(1).$(mode).sdc) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(2)/timing/$(mode)_$(corner).rpt)) \
	runs/ir_$(1).txt runs/ir_$(1)_VDD.png runs/ir_$(1)_VSS.png designs/$(1).json $(VIRUS_FILES) scripts/handoff.sh

$(HANDOFF)/prf_part/README.rst: $(call handoff_inputs,prf_part,$(PART))
	@mkdir -p $(@D)
	scripts/handoff.sh prf_part $(PART) $(@D) > $(HANDOFF)/prf_part.log 2>&1 || { cat $(HANDOFF)/prf_part.log; exit 1; }

$(HANDOFF)/prf_top/README.rst: $(call handoff_inputs,prf_top,$(TOP))
	@mkdir -p $(@D)
	scripts/handoff.sh prf_top $(TOP) $(@D) > $(HANDOFF)/prf_top.log 2>&1 || { cat $(HANDOFF)/prf_top.log; exit 1; }
