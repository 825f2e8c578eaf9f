import json
import re
import sys

folder, ratio_min, share_min, note = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
runs = ("virus", "workload", "mbist")


def fail(message):
    print("FAIL netlist power: %s%s" % (message, " (%s)" % note if note else ""))
    sys.exit(1)


# POWER AND ANNOTATION
log = open("%s/sta.log" % folder).read()
power = {}
share = {}
for run in runs:
    try:
        groups = {key.lower(): value for key, value in json.load(open("%s/%s.json" % (folder, run))).items()}
    except (OSError, ValueError) as error:
        fail("no power report for %s (%s)" % (run, error))
    if "total" not in groups or "macro" not in groups:
        fail("the %s power report has no total or macro group" % run)
    pad = groups.get("pad", {"total": 0.0})["total"]
    power[run] = (groups["total"]["total"] - groups["macro"]["total"] - pad, groups["macro"]["total"])

    begin, end = "ACTIVITY %s begin" % run, "ACTIVITY %s end" % run
    if begin not in log or end not in log:
        fail("no activity annotation report for %s" % run)
    block = log.split(begin)[1].split(end)[0]
    counts = {origin: int(count) for origin, count in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", block, re.M)}
    if "vcd" not in counts:
        fail("no pin of the %s run was annotated from its VCD" % run)
    share[run] = (counts["vcd"], sum(counts.values()))

# REPORT
print("%-9s %20s %12s %26s" % ("run", "standard cells (mW)", "macros (mW)", "pins with activity"))
for run in runs:
    annotated, pins = share[run]
    print("%-9s %20.3f %12.3f %12d of %d (%.1f%%)" % (run, power[run][0] * 1e3, power[run][1] * 1e3, annotated,
                                                      pins, 100.0 * annotated / pins))
virus, workload, mbist = (power[run][0] for run in runs)
if min(virus, workload, mbist) <= 0.0:
    fail("a run has no standard-cell power")
print("virus / workload %.3f (at least %.2f), mbist / virus %.3f (below 1)" % (virus / workload, ratio_min,
                                                                           mbist / virus))

# CHECKS
for run in runs:
    annotated, pins = share[run]
    if annotated < share_min * pins:
        fail("only %d of %d pins got activity in the %s run" % (annotated, pins, run))
if virus / workload < ratio_min:
    fail("the virus draws %.3f times the workload, below %.2f" % (virus / workload, ratio_min))
if mbist >= virus:
    fail("BIST draws %.3f times the virus" % (mbist / virus))
print("PASS netlist power: virus %.2f times the workload, BIST %.2f of the virus%s" % (
    virus / workload, mbist / virus, " (%s)" % note if note else ""))
