# STRICTER ANTENNA CHECK
# The top's GDS holds the partitions' layouts, so the gates behind the partition pins, which sign-off's
# antenna check leaves out, are judged here. About 50 minutes and 5 GB at four threads.
ANTENNA := $(BUILD)/antenna
.PHONY: antenna-strict
antenna-strict: $(ANTENNA)/prf_top.log
$(ANTENNA)/prf_top.log: $(TOP)/6_final.gds tests/antenna/run.sh tests/antenna/judge.py
	@mkdir -p $(ANTENNA)
	GDS=$(TOP)/6_final.gds TOPCELL=prf_top OUT_DIR=$(ANTENNA)/prf_top ANTENNA_THREADS=4 tests/antenna/run.sh \
		> $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@
