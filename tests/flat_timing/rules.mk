# FLAT TIMING
# One OpenSTA session pair per mode and corner. Each is single-threaded and peaks at about 2.5 GB, so
# make -j4 runs all four at once.
FLAT := $(BUILD)/flat_timing
FLAT_LOGS := $(FLAT)/func_slow.log $(FLAT)/func_fast.log $(FLAT)/shift_slow.log $(FLAT)/shift_fast.log

.PHONY: flat-timing
flat-timing: $(FLAT_LOGS)

# The final netlists and SPEF files are written by the stage that writes 6_final.odb.
$(FLAT_LOGS): $(FLAT)/%.log: $(TOP)/6_final.odb $(PART)/6_final.odb $(PART)/prf_part_slow.lib \
		$(PART)/prf_part_fast.lib constraints/prf_top.func.sdc constraints/prf_top.shift.sdc \
		constraints/prf_top.sdc tests/flat_timing/run.sh tests/flat_timing/flat_timing.tcl
	@mkdir -p $(@D)
	OUT_DIR=$(FLAT) NETLIST=$(TOP)/6_final.v PART_NETLIST=$(PART)/6_final.v \
		TOP_SPEF_slow=$(TOP)/6_final_slow.spef TOP_SPEF_fast=$(TOP)/6_final_fast.spef \
		PART_SPEF_slow=$(PART)/6_final_slow.spef PART_SPEF_fast=$(PART)/6_final_fast.spef \
		PART_LIB_slow=$(PART)/prf_part_slow.lib PART_LIB_fast=$(PART)/prf_part_fast.lib \
		tests/flat_timing/run.sh $(subst _, ,$*) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@
