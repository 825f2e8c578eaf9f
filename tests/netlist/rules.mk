# GATE-LEVEL RUNS OF THE TOP
NETLIST := $(BUILD)/netlist
NETLIST_TOP := $(BUILD)/prf_top/6_final.v
NETLIST_PART := $(BUILD)/prf_part/6_final.v
NETLIST_SOURCES := tests/netlist/build.sh tests/netlist/netlist.vlt tests/netlist/netlist_tb.sv \
	tests/netlist/sequential_cells.v tb/prf_tb.sv

.PHONY: netlist-runs netlist-faults
netlist-runs: $(NETLIST)/bist.log $(NETLIST)/power.log
netlist-faults: $(NETLIST)/bist_fault.log $(NETLIST)/power_fault.log

# BIST runs a model without tracing and power one with it. Each is built on its own, since the two
# share the cell models that the build writes.
$(NETLIST)/%/obj/sim: $(NETLIST_TOP) $(NETLIST_PART) $(NETLIST_SOURCES)
	@mkdir -p $(NETLIST)
	TOP_NETLIST=$(NETLIST_TOP) PART_NETLIST=$(NETLIST_PART) OUT_DIR=$(NETLIST) tests/netlist/build.sh $* \
		> $(NETLIST)/build_$*.out 2>&1 || { cat $(NETLIST)/build_$*.out; exit 1; }
$(NETLIST)/power/obj/sim: | $(NETLIST)/bist/obj/sim

$(NETLIST)/bist.log: $(NETLIST)/bist/obj/sim tests/netlist/bist/run.sh tests/cases/r1_8cand_16pt/params.hex
	TOP_NETLIST=$(NETLIST_TOP) PART_NETLIST=$(NETLIST_PART) OUT_DIR=$(NETLIST) tests/netlist/bist/run.sh \
		> $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(NETLIST)/power.log: $(NETLIST)/power/obj/sim tests/netlist/power/run.sh tests/netlist/power/power.tcl \
		tests/netlist/power/ratios.py $(BUILD)/prf_part/6_final_typ.spef $(BUILD)/prf_top/6_final_typ.spef \
		constraints/prf_top.func.sdc constraints/prf_top.sdc
	TOP_NETLIST=$(NETLIST_TOP) PART_NETLIST=$(NETLIST_PART) PART_SPEF=$(BUILD)/prf_part/6_final_typ.spef \
		TOP_SPEF=$(BUILD)/prf_top/6_final_typ.spef OUT_DIR=$(NETLIST) tests/netlist/power/run.sh \
		> $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# The BIST check must reject a top whose table macro never enters BIST. The fault needs a model of its
# own, about as long to build as the real one.
$(NETLIST)/bist_fault.log: $(NETLIST_TOP) $(NETLIST_PART) $(NETLIST_SOURCES) tests/netlist/bist/run.sh
	@mkdir -p $(NETLIST)/fault
	perl -0pe 's/(RM_IHPSG13_1P_256x64_c2_bm_bist [^;]*?\.A_BIST_EN\()[^)]*\)/$${1}1'"'"'b0)/s' $(NETLIST_TOP) \
		> $(NETLIST)/fault/prf_top.v
	@! cmp -s $(NETLIST_TOP) $(NETLIST)/fault/prf_top.v || { echo "the fault was not inserted"; exit 1; }
	TOP_NETLIST=$(NETLIST)/fault/prf_top.v PART_NETLIST=$(NETLIST_PART) OUT_DIR=$(NETLIST)/fault \
		tests/netlist/bist/run.sh > $@.new 2>&1 && { cat $@.new; echo "a top without BIST on a macro passed"; exit 1; } || true
	@grep -q "^FAIL netlist bist" $@.new || { cat $@.new; echo "the check did not fail cleanly"; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# The power check must reject the virus and workload activity given the wrong way round.
$(NETLIST)/power_fault.log: $(NETLIST)/power.log
	TOP_NETLIST=$(NETLIST_TOP) PART_NETLIST=$(NETLIST_PART) PART_SPEF=$(BUILD)/prf_part/6_final_typ.spef \
		TOP_SPEF=$(BUILD)/prf_top/6_final_typ.spef OUT_DIR=$(NETLIST)/swapped \
		VIRUS_VCD=$(NETLIST)/power/workload.vcd WORKLOAD_VCD=$(NETLIST)/power/virus.vcd \
		MBIST_VCD=$(NETLIST)/power/mbist.vcd tests/netlist/power/run.sh \
		> $@.new 2>&1 && { cat $@.new; echo "swapped windows passed"; exit 1; } || true
	@grep -q "^FAIL netlist power: the virus draws" $@.new || { cat $@.new; echo "the check did not fail on the ratio"; exit 1; }
	@mv $@.new $@
	@tail -1 $@
