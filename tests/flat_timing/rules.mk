# FLAT TIMING
# One OpenSTA session pair per mode and corner. Each is single-threaded and peaks at about 2.6 GB, so
# make -j4 runs all four at once. The first run of a corner also joins its crossing nets (about 15 s and
# 0.8 GB), and the run of the other mode waits for it.
FLAT := $(BUILD)/flat_timing
FLAT_LOGS := $(FLAT)/func_slow.log $(FLAT)/func_fast.log $(FLAT)/shift_slow.log $(FLAT)/shift_fast.log
FLAT_SOURCES := tests/flat_timing/run.sh tests/flat_timing/flat_timing.tcl tests/flat_timing/join_crossings.py \
	constraints/prf_top.func.sdc constraints/prf_top.shift.sdc constraints/prf_top.sdc

.PHONY: flat-timing
flat-timing: $(FLAT_LOGS) $(FLAT)/crossing_fault.log $(FLAT)/view_fault.log

# The final netlists and SPEF files are written by the stage that writes 6_final.odb.
$(FLAT_LOGS): $(FLAT)/%.log: $(TOP)/6_final.odb $(PART)/6_final.odb $(PART)/prf_part_slow.lib \
		$(PART)/prf_part_fast.lib $(FLAT_SOURCES)
	@mkdir -p $(@D)
	OUT_DIR=$(FLAT) NETLIST=$(TOP)/6_final.v PART_NETLIST=$(PART)/6_final.v \
		TOP_SPEF_slow=$(TOP)/6_final_slow.spef TOP_SPEF_fast=$(TOP)/6_final_fast.spef \
		PART_SPEF_slow=$(PART)/6_final_slow.spef PART_SPEF_fast=$(PART)/6_final_fast.spef \
		PART_LIB_slow=$(PART)/prf_part_slow.lib PART_LIB_fast=$(PART)/prf_part_fast.lib \
		tests/flat_timing/run.sh $(subst _, ,$*) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# The check must reject a top SPEF that has lost one crossing net, here the one that u_part_ne drives from
# res_data[19]. That net is then read from the partition's part alone.
$(FLAT)/crossing_fault.log: $(TOP)/6_final.odb $(PART)/6_final.odb $(PART)/prf_part_fast.lib $(FLAT_SOURCES)
	@mkdir -p $(FLAT)/fault
	perl -00 -n -e '($$key) = /^(\*\d+) u_part_ne$$/m if /^\*NAME_MAP/m;' \
		-e 'print unless /^\*D_NET/ && defined $$key && /^\*I \Q$$key\E:res_data\[19\] /m' \
		$(TOP)/6_final_fast.spef > $(FLAT)/fault/prf_top_fast.spef
	@! cmp -s $(TOP)/6_final_fast.spef $(FLAT)/fault/prf_top_fast.spef || { echo "the fault was not inserted"; exit 1; }
	OUT_DIR=$(FLAT)/fault NETLIST=$(TOP)/6_final.v PART_NETLIST=$(PART)/6_final.v \
		TOP_SPEF_fast=$(FLAT)/fault/prf_top_fast.spef PART_SPEF_fast=$(PART)/6_final_fast.spef \
		PART_LIB_fast=$(PART)/prf_part_fast.lib tests/flat_timing/run.sh func fast \
		> $@.new 2>&1 && { cat $@.new; echo "a top SPEF without a crossing net passed"; exit 1; } || true
	@grep -q '^FAIL: crossing net at u_part_ne/res_data\[19\]: ' $@.new \
		|| { cat $@.new; echo "the check did not find the broken crossing net"; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# The check must also reject a view without the derates on its checks: the model as write_timing_model
# writes it, which the view stage keeps beside the view.
$(FLAT)/view_fault.log: $(TOP)/6_final.odb $(PART)/6_final.odb $(PART)/prf_part_slow.lib $(FLAT_SOURCES)
	@mkdir -p $(FLAT)/view_fault
	OUT_DIR=$(FLAT)/view_fault NETLIST=$(TOP)/6_final.v PART_NETLIST=$(PART)/6_final.v \
		TOP_SPEF_slow=$(TOP)/6_final_slow.spef PART_SPEF_slow=$(PART)/6_final_slow.spef \
		PART_LIB_slow=$(PART)/prf_part_slow_underated.lib tests/flat_timing/run.sh func slow \
		> $@.new 2>&1 && { cat $@.new; echo "a view without derates passed"; exit 1; } || true
	@grep -q '^FAIL: the slow view is .* optimistic in hold' $(FLAT)/view_fault/func_slow.rpt \
		|| { cat $@.new; echo "the check did not find the optimistic view"; exit 1; }
	@mv $@.new $@
	@tail -1 $@
