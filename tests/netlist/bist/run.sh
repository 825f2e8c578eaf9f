#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=${PRF_ROOT:-$(cd "$here/../../.." && pwd)}
out=${OUT_DIR:-$root/build/netlist}
limit=${SIM_TIMEOUT:-7200}

fail() {
  echo "FAIL netlist bist: $*"
  exit 1
}

# MODEL
build=$("$here/../build.sh" bist 2>&1) || true
echo "$build" | tail -1
[[ $(echo "$build" | tail -1) == PASS* ]] || { echo "$build"; fail "the netlist model does not build"; }
mkdir -p "$out/bist"

# RUNS
# Verilator has two states, so the run is made from all ones and from a random start. An unknown
# value on a BIST result would show as a difference between the two.
declare -A start_args=([ones]="+verilator+rand+reset+1" [random]="+verilator+rand+reset+2 +verilator+seed+7")
start=$SECONDS
for name in ones random; do
  (cd "$root" && timeout "$limit" "$out/bist/obj/sim" +test=mbist +period_ns=8.333 ${start_args[$name]} \
    > "$out/bist/$name.log" 2>&1; echo $? > "$out/bist/$name.status") &
done
wait
seconds=$((SECONDS - start))

for name in ones random; do
  log=$out/bist/$name.log
  status=$(cat "$out/bist/$name.status")
  [ "$status" -ne 124 ] || fail "the $name run timed out after $limit s"
  grep "BENCH FAIL" "$log" | head -5 || true
  [ "$status" -eq 0 ] || fail "the $name run exited with $status, see $log"
  ! grep -q "BENCH FAIL" "$log" || fail "the bench failed in the $name run, see $log"
  [ "$(grep -E '^BENCH' "$log" | tail -1)" = "BENCH PASS" ] || fail "the $name run did not end with BENCH PASS, see $log"
done

# MACROS
# Every macro reports each edge of its BIST enable after the first core reset, the writes and reads of
# each run, and its totals. March C- makes five writes and five reads per word. The bench runs BIST
# more than once and cuts one run short with a core reset, so every macro must complete at least one
# run, and a run that is not complete must be one that all 18 macros end at the same time. In every
# run all 18 enables must be high at once.
for name in ones random; do
  grep -E "^(PROBE|NETLIST partitions)" "$out/bist/$name.log" > "$out/bist/$name.trace" || true
done
cmp -s "$out/bist/ones.trace" "$out/bist/random.trace" \
  || fail "the BIST trace differs between the two starts, see $out/bist/ones.trace and random.trace"

# Only the design's macros count. The bench's fifth partition, which its partition run drives at its
# own ports, holds four more that idle in this run.
report=$out/bist/macros.txt
awk '
  $2 !~ /^netlist_tb\.bench\.dut\./ { next }
  /^PROBE .* enable rise / { path = $2; rise[path, ++rises[path]] = $5 }
  /^PROBE .* enable fall / {
    path = $2; run = ++falls[path]; fall[path, run] = $5; run_writes[path, run] = $8; run_reads[path, run] = $10
  }
  /^PROBE .* words / { path = $2; words[path] = $4; writes[path] = $6; reads[path] = $8 }
  END {
    errors = 0
    runs = -1
    for (path in words) {
      name = path; sub(/^netlist_tb\.bench\.dut\./, "", name); sub(/\.u_bist_probe$/, "", name)
      state = "ok"
      complete = 0
      for (run = 1; run <= falls[path]; run++) {
        if (run_writes[path, run] == 5 * words[path] && run_reads[path, run] == 5 * words[path]) {
          complete++
        } else {
          cut[run] = cut[run] " " path
          cut_count[run]++
        }
      }
      if (rises[path] < 1 || rises[path] != falls[path]) {
        state = "enable rose " rises[path] + 0 " and fell " falls[path] + 0 " times"
      } else if (complete < 1) {
        state = "no complete run of " 5 * words[path] " writes and reads"
      }
      if (runs < 0 || rises[path] < runs) runs = rises[path] + 0
      if (state != "ok") errors++
      printf "%-55s %5d %3d %8s %8s %6d %6d  %s\n", name, words[path], rises[path], rise[path, 1], fall[path, 1], writes[path], reads[path], state
      count++
    }
    for (run in cut_count) {
      if (cut_count[run] != count) {
        printf "CUT run %d ended early in %d of %d macros\n", run, cut_count[run], count
        errors++
      }
    }
    for (run = 1; run <= runs; run++) {
      latest_rise = -1; earliest_fall = -1
      for (path in words) {
        if (rise[path, run] + 0 > latest_rise) latest_rise = rise[path, run] + 0
        if (earliest_fall < 0 || fall[path, run] + 0 < earliest_fall) earliest_fall = fall[path, run] + 0
      }
      printf "TOGETHER %d %d %d\n", run, latest_rise, earliest_fall
    }
    printf "MACROS %d ERRORS %d RUNS %d\n", count, errors, runs
  }' "$out/bist/ones.trace" | sort > "$report"

read -r _ macros _ errors _ runs <<< "$(grep "^MACROS" "$report")"
printf "%-55s %5s %3s %8s %8s %6s %6s\n" macro words "BIST" "on (ns)" "off (ns)" writes reads
grep -vE "^(MACROS|TOGETHER)" "$report"
[ "$macros" -eq 18 ] || fail "$macros macros reported BIST activity, expected 18"
[ "$errors" -eq 0 ] || fail "$errors macros were not tested completely"
[ "$runs" -ge 1 ] || fail "no BIST run was seen"
while read -r _ run together_from together_to; do
  [ "$together_from" -lt "$together_to" ] || fail "the 18 BIST enables were never high together in BIST run $run"
  echo "BIST run $run: all 18 enables high together from $together_from to $together_to ns"
done < <(grep "^TOGETHER" "$report")

# PARTITION RESULTS
grep "^NETLIST partitions" "$out/bist/ones.trace" || true
grep -q "^NETLIST partitions done 1111 fail 0000 " "$out/bist/ones.trace" \
  || fail "the four partitions never reported done together without a failure"
! grep "^NETLIST partitions" "$out/bist/ones.trace" | grep -qv " fail 0000 " \
  || fail "a partition reported a BIST failure"

echo "PASS netlist bist: 18 macros in parallel in $runs BIST runs, bench passed from both starts, $seconds s"
