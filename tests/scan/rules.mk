# SCAN SHIFT
SCAN_SOURCES := tests/scan/run.sh tests/scan/trace_chains.tcl tests/scan/scan_shift_tb.sv tests/scan/scan_flops.v

.PHONY: scan-shift
scan-shift: $(PART)/scan_shift.log $(TOP)/scan_shift.log $(PART)/scan_fault.log

$(PART)/scan_shift.log: $(PART)/6_final.odb $(SCAN_SOURCES)
	NETLIST=$(PART)/6_final.v OUT_DIR=$(PART)/scan tests/scan/run.sh part > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(TOP)/scan_shift.log: $(TOP)/6_final.odb $(PART)/6_final.odb $(SCAN_SOURCES)
	NETLIST=$(TOP)/6_final.v PART_NETLIST=$(PART)/6_final.v OUT_DIR=$(TOP)/scan tests/scan/run.sh top \
		> $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# The check must also reject a partition whose first scan flop in the netlist shifts in scan_en.
$(PART)/scan_fault.log: $(PART)/6_final.odb $(SCAN_SOURCES)
	@mkdir -p $(PART)/scan_fault
	sed '0,/\.SCD(/s/\.SCD([^)]*)/.SCD(scan_en)/' $(PART)/6_final.v > $(PART)/scan_fault/6_final.v
	NETLIST=$(PART)/scan_fault/6_final.v OUT_DIR=$(PART)/scan_fault tests/scan/run.sh part > $@.new 2>&1 \
		&& { cat $@.new; echo "a broken chain passed"; exit 1; } || true
	@grep -q "^ERROR: chain [0-9]* starts at port scan_en" $@.new && grep -q "^ERROR: scan_out\[[0-9]*\] returns" $@.new \
		&& grep -q "^FAIL scan part" $@.new || { cat $@.new; echo "the broken chain was not found"; exit 1; }
	@mv $@.new $@
	@grep -E "^(ERROR|FAIL)" $@
