# Every run in runs/ used 8 threads, and the stamps hash the count, so the default repeats them.
THREADS ?= 8
BUILD ?= build
PYTHON ?= python3

export THREADS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# ABC hangs where TMPDIR is long.
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads $(THREADS)

# Run-time copies of the kit macros' LEFs, with the metal inside each pin folded into its gate area,
# since OpenROAD's antenna checker ignores a pin's own metal (flow/macro_antenna.py).
export MACRO_LEFS := $(BUILD)/macros
macro_lefs = $(foreach macro,$(1),$(MACRO_LEFS)/$(macro).lef)
$(MACRO_LEFS)/%.lef: flow/macro_antenna.py
	@mkdir -p $(@D)
	$(PYTHON) flow/macro_antenna.py $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		$(firstword $(wildcard $(PLATFORM_DIR)/lef/$*.lef $(SRAM_DIR)/lef/$*.lef)) $@

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
# Synthesis reads only the top name and the file list of a design description, so a change of its bench
# runs does not rebuild the netlist.
synth_fields = $(shell $(PYTHON) -c 'import json, sys; description = json.load(open(sys.argv[1])); print(json.dumps([description["top"], description["files"]]))' $(1) | sha256sum | cut -c1-64)

# A stamp holds the hash of a stage's inputs and settings and is rewritten only when that changes, so a
# stage reruns when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@echo "$(1)"
	@$(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed, see $(2)"; exit 1; }
endef

.PHONY: all part top ci ci-bench-part ci-bench-top ci-flow FORCE
.DELETE_ON_ERROR:
all: part top

include flow/prf_part.mk
include flow/prf_top.mk

# PARTITION
part: $(PART)/4_place.odb

$(PART)/1_synth.stamp: $(call design_files,$(PART_JSON)) flow/synth.tcl flow/prf_part.mk FORCE
	$(call stamp,$(PART_JSON) $(call synth_fields,$(PART_JSON)) $(THREADS))
$(PART)/1_synth.v: $(PART)/1_synth.stamp
	$(call run,yosys -c flow/synth.tcl,$(PART)/1_synth.log)

$(PART)/2_floorplan.stamp: $(PART)/1_synth.v $(call macro_lefs,RM_IHPSG13_1P_512x32_c2_bm_bist) flow/common.tcl flow/part_floorplan.tcl \
		constraints/prf_part.flow.sdc constraints/prf_part.sdc flow/prf_part.mk FORCE
	$(call stamp,$(THREADS))
$(PART)/2_floorplan.odb: $(PART)/2_floorplan.stamp
	$(call run,$(OPENROAD) flow/part_floorplan.tcl,$(PART)/2_floorplan.log)

$(PART)/3_pdn.stamp: $(PART)/2_floorplan.odb flow/common.tcl flow/part_pdn.tcl FORCE
	$(call stamp,$(THREADS))
$(PART)/3_pdn.odb: $(PART)/3_pdn.stamp
	$(call run,$(OPENROAD) flow/part_pdn.tcl,$(PART)/3_pdn.log)

$(PART)/4_place.stamp: $(PART)/3_pdn.odb flow/common.tcl flow/place.tcl flow/mirroring.tcl flow/scan_chains.tcl \
		constraints/prf_part.flow.sdc constraints/prf_part.sdc flow/prf_part.mk FORCE
	$(call stamp,$(THREADS))
$(PART)/4_place.odb: $(PART)/4_place.stamp
	$(call run,$(OPENROAD) flow/place.tcl,$(PART)/4_place.log)

$(PART)/5_1_cts.stamp: $(PART)/4_place.odb flow/common.tcl flow/cts.tcl flow/clock_spread.tcl flow/mirroring.tcl \
		constraints/prf_part.flow.sdc constraints/prf_part.sdc FORCE
	$(call stamp,$(THREADS))
$(PART)/5_1_cts.odb: $(PART)/5_1_cts.stamp
	$(call run,$(OPENROAD) flow/cts.tcl,$(PART)/5_1_cts.log)

$(PART)/5_2_grt.stamp: $(PART)/5_1_cts.odb flow/common.tcl flow/global_route.tcl flow/repair_procs.tcl flow/clock_spread.tcl constraints/prf_part.flow.sdc \
		constraints/prf_part.sdc FORCE
	$(call stamp,$(THREADS))
$(PART)/5_2_grt.odb: $(PART)/5_2_grt.stamp
	$(call run,$(OPENROAD) flow/global_route.tcl,$(PART)/5_2_grt.log)

$(PART)/5_3_route.stamp: $(PART)/5_2_grt.odb flow/common.tcl flow/route.tcl flow/repair_procs.tcl flow/clock_spread.tcl FORCE
	$(call stamp,$(THREADS))
$(PART)/5_3_route.odb: $(PART)/5_3_route.stamp
	$(call run,$(OPENROAD) flow/route.tcl,$(PART)/5_3_route.log)

# The last setup and hold misses are repaired on the extracted wires of the routed database.
$(PART)/5_4_eco.stamp: $(PART)/5_3_route.odb flow/common.tcl flow/eco.tcl flow/repair_procs.tcl flow/clock_spread.tcl flow/mirroring.tcl constraints/prf_part.flow.sdc \
		constraints/prf_part.sdc FORCE
	$(call stamp,$(THREADS))
$(PART)/5_4_eco.odb: $(PART)/5_4_eco.stamp
	$(call run,ECO_INPUT=5_3_route ECO_OUTPUT=5_4_eco $(OPENROAD) flow/eco.tcl,$(PART)/5_4_eco.log)

# Routing the partition again after a repair moves other paths by up to 0.1 ns, so a second round
# repairs to a wider margin.
$(PART)/5_5_eco.stamp: $(PART)/5_4_eco.odb flow/common.tcl flow/eco.tcl flow/repair_procs.tcl flow/clock_spread.tcl flow/mirroring.tcl \
		constraints/prf_part.flow.sdc constraints/prf_part.sdc FORCE
	$(call stamp,$(THREADS) 5_5_eco 0.1)
$(PART)/5_5_eco.odb: $(PART)/5_5_eco.stamp
	$(call run,ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco ECO_SETUP_MARGIN=0.1 $(OPENROAD) flow/eco.tcl,$(PART)/5_5_eco.log)

# The last hold misses and the pins near their slew and capacitance limits are fixed on the routed wires,
# which stay, with delay cells and buffers whose nets alone are routed again. Endpoints within 0.03 ns of
# setup are sized first (R9 came out of its second round 0.022 ns short on one endpoint), and paths
# from an input port take 0.12 ns of hold margin, since sign-off's port reference differs from the flow's
# (R9: -0.012 ns in sign-off where the flow read +0.046 ns). The stage works in rounds (eco_rounds.tcl):
# each routed result is extracted and judged in both modes at the slow and fast corners with sign-off's
# limits, and repaired again while anything is over, at most ECO_ROUNDS times. Slews within 0.06 ns and
# capacitances within 0.0064 pF of their limit are repaired, a tenth of the banks' limits, because a
# rerun of the release flow read 0.626 ns at a bank input whose family R10 left below 0.588 ns, against
# the banks' 0.595 ns, so routing moves a pin's slew by that much.
ECO_SETUP_FIX_MARGIN := 0.03
ECO_PORT_HOLD_MARGIN := 0.12
ECO_SLEW_MARGIN := 0.06
ECO_CAP_MARGIN := 0.0064
ECO_ROUNDS := 3
ECO_SETTINGS = ECO_SETUP_FIX_MARGIN=$(ECO_SETUP_FIX_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	ECO_ROUNDS=$(ECO_ROUNDS)
FIX_SCRIPTS := flow/common.tcl flow/repair_procs.tcl flow/clock_spread.tcl flow/extract.tcl flow/limits.tcl flow/check_limits.tcl flow/eco_fix.tcl \
	flow/eco_rounds.tcl
$(PART)/5_6_fix.stamp: $(PART)/5_5_eco.odb $(FIX_SCRIPTS) constraints/prf_part.flow.sdc constraints/prf_part.sdc \
		constraints/prf_part.func.sdc constraints/prf_part.shift.sdc FORCE
	$(call stamp,$(THREADS) 5_6_fix $(ECO_SETTINGS) $(ECO_PORT_HOLD_MARGIN))
$(PART)/5_6_fix.odb: $(PART)/5_6_fix.stamp
	$(call run,ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_fix $(ECO_SETTINGS) ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) $(OPENROAD) flow/eco_rounds.tcl,$(PART)/5_6_fix.log)

# The final database is judged as the fix stage judges its rounds, and a pin over a limit or a negative
# slack in either mode or corner stops the build.
$(PART)/6_final.stamp: $(PART)/5_6_fix.odb flow/common.tcl flow/finish.tcl flow/clock_spread.tcl flow/limits.tcl flow/check_limits.tcl \
		constraints/prf_part.flow.sdc constraints/prf_part.sdc constraints/prf_part.func.sdc constraints/prf_part.shift.sdc FORCE
	$(call stamp,$(THREADS))
$(PART)/6_final.odb: $(PART)/6_final.stamp
	$(call run,FINAL_INPUT=5_6_fix $(OPENROAD) flow/finish.tcl,$(PART)/6_final.log)
# The same stage writes the final netlist and the extracted parasitics beside the database.
$(PART)/6_final.v $(PART)/6_final.def $(foreach corner,slow typ fast,$(PART)/6_final_$(corner).spef): $(PART)/6_final.odb ;

# KLayout finds the LEF files of its technology from the DEF's folder, and a GDS streamed with paths that
# miss them loses its vias with only a warning.
$(PART)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(PART) \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef --map-files $(PLATFORM_DIR)/sg13g2.map

# The bank views name bit-cell placeholders that have no layout, which the merge would count as errors.
$(PART)/6_final.gds: export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_.*
$(PART)/6_final.gds: $(PART)/6_final.odb $(PART)/klayout.lyt
	$(call run,klayout -zz -rd design_name=prf_part -rd in_def=$(PART)/6_final.def -rd tech_file=$(PART)/klayout.lyt \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds" \
		-rd layer_map= -rd seal_file= -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(PART)/6_final_gds.log)

.PHONY: part-final
part-final: $(PART)/6_final.gds

# The picture is drawn at 2.5 um a pixel, where cells still show, and reduced to 32 colours for the record.
$(PART)/4_place.png: $(PART)/4_place.odb flow/image.tcl
	IMAGE_DB=$< IMAGE=$(PART)/4_place_full.png IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/image.tcl > $(PART)/image.log 2>&1
	convert $(PART)/4_place_full.png -resize 480x480 -colors 32 PNG8:$@

$(PART)/6_final.png: $(PART)/6_final.odb flow/image.tcl
	IMAGE_DB=$< IMAGE=$(PART)/6_final_full.png IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/image.tcl > $(PART)/image_final.log 2>&1
	convert $(PART)/6_final_full.png -resize 480x480 -colors 32 PNG8:$@

$(PART)/floorplan_check.log: $(PART)/2_floorplan.odb $(PART)/4_place.odb scripts/check_floorplan.tcl
	START_DB=$(PART)/2_floorplan.odb PLACED_DB=$(PART)/4_place.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > $@ 2>&1 || { cat $@; exit 1; }
	@grep -E "^(PASS|FAIL)|check" $@

# The check must also reject a partition with a bank turned and a port moved off the east edge.
$(PART)/floorplan_fault.log: $(PART)/2_floorplan.odb $(PART)/4_place.odb scripts/floorplan_fault.tcl scripts/check_floorplan.tcl
	PLACED_DB=$(PART)/4_place.odb FAULT_DB=$(PART)/floorplan_fault.odb $(OPENROAD) scripts/floorplan_fault.tcl \
		> $(PART)/floorplan_fault_build.log 2>&1 || { cat $(PART)/floorplan_fault_build.log; exit 1; }
	START_DB=$(PART)/2_floorplan.odb PLACED_DB=$(PART)/floorplan_fault.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > $@.new 2>&1 && { cat $@.new; echo "a faulty floorplan passed"; exit 1; } || true
	@grep -q "^FAIL banks/" $@.new && grep -q "^FAIL pins/east" $@.new || { cat $@.new; echo "the faults were not found"; exit 1; }
	@mv $@.new $@
	@grep -E "^FAIL" $@

# The flow must also stop on a constraint that matches nothing.
$(PART)/sdc_fault.log: $(PART)/2_floorplan.odb flow/common.tcl scripts/sdc_fault.tcl constraints/prf_part.flow.sdc \
		constraints/prf_part.sdc
	$(OPENROAD) scripts/sdc_fault.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -E "^(PASS|FAIL)" $@

# TOP
top: $(TOP)/4_place.odb $(PART)/prf_part_typ.lib

# The partition's abstract and its timing models from the routed database, one corner a session.
$(PART)/prf_part.lef: $(PART)/6_final.odb flow/common.tcl flow/part_views.tcl flow/abstract_antenna.tcl
	$(call run,VIEW=abstract $(OPENROAD) flow/part_views.tcl,$(PART)/views_abstract.log)

$(PART)/prf_part_%.lib: $(PART)/6_final.odb flow/common.tcl flow/part_views.tcl constraints/prf_part.flow.sdc \
		constraints/prf_part.sdc
	$(call run,VIEW=$* $(OPENROAD) flow/part_views.tcl,$(PART)/views_$*.log)

$(TOP)/1_synth.stamp: $(call design_files,$(TOP_JSON)) flow/synth.tcl flow/prf_top.mk FORCE
	$(call stamp,$(TOP_JSON) $(call synth_fields,$(TOP_JSON)) $(THREADS))
$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	$(call run,yosys -c flow/synth.tcl,$(TOP)/1_synth.log)

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(PART)/prf_part.lef $(PART)/prf_part_slow.lib $(PART)/prf_part_fast.lib \
		$(call macro_lefs,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist) \
		flow/common.tcl flow/top_floorplan.tcl constraints/prf_top.flow.sdc constraints/prf_top.sdc flow/prf_top.mk FORCE
	$(call stamp,$(THREADS))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(call run,$(OPENROAD) flow/top_floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb flow/common.tcl flow/top_pdn.tcl FORCE
	$(call stamp,$(THREADS))
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(call run,$(OPENROAD) flow/top_pdn.tcl,$(TOP)/3_pdn.log)

$(TOP)/4_place.stamp: $(TOP)/3_pdn.odb $(PART)/prf_part_slow.lib $(PART)/prf_part_fast.lib flow/common.tcl \
		flow/top_place.tcl flow/mirroring.tcl flow/scan_chains.tcl constraints/prf_top.flow.sdc constraints/prf_top.sdc \
		flow/prf_top.mk FORCE
	$(call stamp,$(THREADS))
$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(call run,$(OPENROAD) flow/top_place.tcl,$(TOP)/4_place.log)

$(TOP)/5_1_cts.stamp: $(TOP)/4_place.odb flow/common.tcl flow/top_cts.tcl flow/clock_spread.tcl flow/repair_procs.tcl \
		flow/mirroring.tcl constraints/prf_top.flow.sdc constraints/prf_top.sdc FORCE
	$(call stamp,$(THREADS))
$(TOP)/5_1_cts.odb: $(TOP)/5_1_cts.stamp
	$(call run,$(OPENROAD) flow/top_cts.tcl,$(TOP)/5_1_cts.log)

$(TOP)/5_2_grt.stamp: $(TOP)/5_1_cts.odb flow/common.tcl flow/global_route.tcl flow/repair_procs.tcl flow/clock_spread.tcl constraints/prf_top.flow.sdc \
		constraints/prf_top.sdc FORCE
	$(call stamp,$(THREADS))
$(TOP)/5_2_grt.odb: $(TOP)/5_2_grt.stamp
	$(call run,$(OPENROAD) flow/global_route.tcl,$(TOP)/5_2_grt.log)

$(TOP)/5_3_route.stamp: $(TOP)/5_2_grt.odb flow/common.tcl flow/route.tcl flow/repair_procs.tcl flow/clock_spread.tcl FORCE
	$(call stamp,$(THREADS))
$(TOP)/5_3_route.odb: $(TOP)/5_3_route.stamp
	$(call run,$(OPENROAD) flow/route.tcl,$(TOP)/5_3_route.log)

# The repair leaves chains of rebuffer cells on the solver's paths, which it removes (ECO_REMOVE_CHAINS).
$(TOP)/5_4_eco.stamp: $(TOP)/5_3_route.odb flow/common.tcl flow/eco.tcl flow/repair_procs.tcl flow/clock_spread.tcl flow/mirroring.tcl constraints/prf_top.flow.sdc \
		constraints/prf_top.sdc FORCE
	$(call stamp,$(THREADS) 3000 400 chains)
$(TOP)/5_4_eco.odb: $(TOP)/5_4_eco.stamp
	$(call run,ECO_INPUT=5_3_route ECO_OUTPUT=5_4_eco ECO_MAX_DISPLACEMENT='3000 400' ECO_REMOVE_CHAINS=1 $(OPENROAD) flow/eco.tcl,$(TOP)/5_4_eco.log)

# The last hold misses and the pins near their limits are fixed on the routed wires, which stay, with
# buffers and delay cells whose nets alone are routed again, in rounds as at the partition. The flow
# platform's views of the spine macros give the read-data capacitance limit in farads, which the flow's
# own session reads as zero, so the judgment reads the limit in picofarads, as sign-off does.
# Flat timing found the partition's views up to 0.032 ns optimistic in hold at a partition pin (T8), so
# paths that start or end at a partition pin are given 0.05 ns of hold margin.
$(TOP)/5_5_fix.stamp: $(TOP)/5_4_eco.odb $(FIX_SCRIPTS) constraints/prf_top.flow.sdc constraints/prf_top.sdc \
		constraints/prf_top.func.sdc constraints/prf_top.shift.sdc FORCE
	$(call stamp,$(THREADS) 5_5_fix 0.05 3000 400 $(ECO_SETTINGS))
$(TOP)/5_5_fix.odb: $(TOP)/5_5_fix.stamp
	$(call run,ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_fix ECO_BLOCK_HOLD_MARGIN=0.05 ECO_MAX_DISPLACEMENT='3000 400' $(ECO_SETTINGS) $(OPENROAD) flow/eco_rounds.tcl,$(TOP)/5_5_fix.log)

# Each signal input of each partition gets an antenna diode on the top's side of its pin, since the
# partition's abstract carries no wire of its own and the top's antenna repair reads those nets too low.
# Gates within 10% of the antenna limit get a diode in the same stage.
$(TOP)/5_6_diodes.stamp: $(TOP)/5_5_fix.odb flow/common.tcl flow/repair_procs.tcl flow/clock_spread.tcl flow/eco_diodes.tcl FORCE
	$(call stamp,$(THREADS))
$(TOP)/5_6_diodes.odb: $(TOP)/5_6_diodes.stamp
	$(call run,ECO_INPUT=5_5_fix ECO_OUTPUT=5_6_diodes $(OPENROAD) flow/eco_diodes.tcl,$(TOP)/5_6_diodes.log)

$(TOP)/6_final.stamp: $(TOP)/5_6_diodes.odb flow/common.tcl flow/finish.tcl flow/clock_spread.tcl flow/limits.tcl flow/check_limits.tcl \
		constraints/prf_top.flow.sdc constraints/prf_top.sdc constraints/prf_top.func.sdc constraints/prf_top.shift.sdc FORCE
	$(call stamp,$(THREADS))
$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	$(call run,FINAL_INPUT=5_6_diodes $(OPENROAD) flow/finish.tcl,$(TOP)/6_final.log)
$(TOP)/6_final.v $(TOP)/6_final.def $(foreach corner,slow typ fast,$(TOP)/6_final_$(corner).spef): $(TOP)/6_final.odb ;

$(TOP)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(TOP) \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach macro,512x64 256x64,$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef) $(abspath $(PART))/prf_part.lef \
		--map-files $(PLATFORM_DIR)/sg13g2.map

$(TOP)/6_final.gds: export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_.*
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP)/klayout.lyt $(PART)/6_final.gds
	$(call run,klayout -zz -rd design_name=prf_top -rd in_def=$(TOP)/6_final.def -rd tech_file=$(TOP)/klayout.lyt \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,512x64 256x64,$(PLATFORM_DIR)/gds/RM_IHPSG13_1P_$(macro)_c2_bm_bist.gds) $(PART)/6_final.gds" \
		-rd layer_map= -rd seal_file= -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(TOP)/6_final_gds.log)

.PHONY: top-final
top-final: $(TOP)/6_final.gds

$(TOP)/floorplan_check.log: $(TOP)/4_place.odb scripts/check_top_floorplan.tcl
	PLACED_DB=$(TOP)/4_place.odb $(OPENROAD) scripts/check_top_floorplan.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -E "^(PASS|FAIL)|check" $@

# The check must also reject a top with a partition moved south and another one turned.
$(TOP)/floorplan_fault.log: $(TOP)/4_place.odb scripts/top_floorplan_fault.tcl scripts/check_top_floorplan.tcl
	PLACED_DB=$(TOP)/4_place.odb FAULT_DB=$(TOP)/floorplan_fault.odb $(OPENROAD) scripts/top_floorplan_fault.tcl \
		> $(TOP)/floorplan_fault_build.log 2>&1 || { cat $(TOP)/floorplan_fault_build.log; exit 1; }
	PLACED_DB=$(TOP)/floorplan_fault.odb $(OPENROAD) scripts/check_top_floorplan.tcl > $@.new 2>&1 \
		&& { cat $@.new; echo "a faulty floorplan passed"; exit 1; } || true
	@grep -q "^FAIL channels/u_part_ne" $@.new && grep -q "^FAIL partitions/u_part_ne" $@.new || { cat $@.new; echo "the faults were not found"; exit 1; }
	@mv $@.new $@
	@grep -E "^FAIL" $@

$(TOP)/4_place.png: $(TOP)/4_place.odb flow/image.tcl
	IMAGE_DB=$< IMAGE=$(TOP)/4_place_full.png IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/image.tcl > $(TOP)/image.log 2>&1
	convert $(TOP)/4_place_full.png -resize 800x800 -colors 32 PNG8:$@

$(TOP)/6_final.png: $(TOP)/6_final.odb flow/image.tcl
	IMAGE_DB=$< IMAGE=$(TOP)/6_final_full.png IMAGE_RESOLUTION=5 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/image.tcl > $(TOP)/image_final.log 2>&1
	convert $(TOP)/6_final_full.png -resize 800x800 -colors 32 PNG8:$@

# PROJECT CHECKS
include tests/scan/rules.mk
include tests/flat_timing/rules.mk
include tests/antenna/rules.mk
include tests/netlist/rules.mk
include scripts/ir_maps.mk

OWN := $(BUILD)/own
$(OWN)/fourstate.log: $(call design_files,$(TOP_JSON)) tests/fourstate/run.sh tests/fourstate/fourstate_tb.sv
	@mkdir -p $(@D)
	OUT_DIR=$(OWN)/fourstate tests/fourstate/run.sh > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(OWN)/latency.log: $(call design_files,$(TOP_JSON)) tests/latency/run.sh tests/latency/latency_tb.sv
	@mkdir -p $(@D)
	OUT_DIR=$(OWN)/latency tests/latency/run.sh > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

.PHONY: own-checks
own-checks: $(OWN)/fourstate.log $(OWN)/latency.log $(PART)/floorplan_check.log $(PART)/floorplan_fault.log \
	$(TOP)/floorplan_check.log $(TOP)/floorplan_fault.log \
	$(PART)/sdc_fault.log scan-shift flat-timing netlist-runs netlist-faults antenna-strict

# SIGN-OFF
# Every level is built to GDS and judged, the partition first. With make -j2 the partition's sign-off
# runs beside the top's flow, and the top's sign-off waits for the partition's report, which its level
# check reads. The project's own checks read only the built layouts and netlists, so they run beside
# the top's sign-off. A failing level does not stop the others: each run leaves its exit status in
# SIGNOFF_OUT, and make reports a failure at the end. SIGNOFF_FLAGS=--release judges both levels with
# the release bars, where nothing may be open.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-part signoff-top signoff-own
signoff: signoff-part signoff-top signoff-own
	@failed=0; for level in prf_part prf_top own-checks; do \
	    status=$$(cat $(SIGNOFF_OUT)/$$level.status 2>/dev/null || echo missing); \
	    echo "$$level: exit status $$status"; [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed

signoff-part: part-final $(PART)/prf_part_typ.lib
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/prf_part.status
	signoff run signoff/prf_part.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/prf_part; echo $$? > $(SIGNOFF_OUT)/prf_part.status

signoff-top: top-final signoff-part
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/prf_top.status
	signoff run signoff/prf_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/prf_top; echo $$? > $(SIGNOFF_OUT)/prf_top.status

signoff-own: top-final part-final
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/own-checks.status
	@$(MAKE) -k own-checks; echo $$? > $(SIGNOFF_OUT)/own-checks.status

# HAND-OFF
include scripts/handoff.mk

# CONTINUOUS INTEGRATION
ci: ci-bench-part ci-bench-top ci-flow

ci-bench-part:
	signoff run signoff/prf_part.toml --only lock,design,bench,mutants,coverage

ci-bench-top:
	signoff run signoff/prf_top.toml --only lock,design,bench,mutants,coverage

ci-flow: $(PART)/floorplan_check.log $(PART)/floorplan_fault.log $(PART)/sdc_fault.log $(TOP)/1_synth.v
	signoff run signoff/prf_part.toml --early $(PART)/4_place.odb
	signoff run signoff/prf_top.toml --early $(TOP)/1_synth.v
