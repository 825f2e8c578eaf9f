#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=${PRF_ROOT:-$(cd "$here/../../.." && pwd)}
top_netlist=${TOP_NETLIST:-$root/build/prf_top/6_final.v}
part_netlist=${PART_NETLIST:-$root/build/prf_part/6_final.v}
part_spef=${PART_SPEF:-$root/build/prf_part/6_final_typ.spef}
top_spef=${TOP_SPEF:-$root/build/prf_top/6_final_typ.spef}
out=${OUT_DIR:-$root/build/netlist}
settle=${SETTLE_CYCLES:-1000}
cycles=${WINDOW_CYCLES:-4000}
limit=${SIM_TIMEOUT:-7200}
period_ps=8333
ratio_min=1.3
share_min=0.9

fail() {
  echo "FAIL netlist power: $*"
  exit 1
}

# TOOLS AND FILES
command -v sta > /dev/null || fail "sta not found"
command -v python3 > /dev/null || fail "python3 not found"
for file in "$top_netlist" "$part_netlist" "$part_spef" "$root/constraints/prf_top.func.sdc"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ "$top_spef" = "none" ]; then
  estimate="development estimate without the top's parasitics"
else
  [ -f "$top_spef" ] || fail "missing $top_spef (TOP_SPEF=none reads no top parasitics, as an estimate)"
  estimate=""
fi
mkdir -p "$out/power"

# SIMULATION
# Each run traces one window of its steady phase: the virus and the workload from START, BIST from
# its command. A VCD given in VIRUS_VCD, WORKLOAD_VCD or MBIST_VCD is used instead of a run.
declare -A window=([virus]=start [workload]=start [mbist]=bist)
declare -A given=([virus]=${VIRUS_VCD:-} [workload]=${WORKLOAD_VCD:-} [mbist]=${MBIST_VCD:-})
if [ -z "${given[virus]}" ] || [ -z "${given[workload]}" ] || [ -z "${given[mbist]}" ]; then
  build=$("$here/../build.sh" power 2>&1) || true
  echo "$build" | tail -1
  [[ $(echo "$build" | tail -1) == PASS* ]] || { echo "$build"; fail "the netlist model does not build"; }
fi
start=$SECONDS
for run in virus workload mbist; do
  [ -z "${given[$run]}" ] || continue
  rm -f "$out/power/$run.vcd"
  (cd "$root" && timeout "$limit" "$out/power/obj/sim" +test=$run +period_ns=8.333 +vcd="$out/power/$run.vcd" \
    +window=${window[$run]} +settle=$settle +cycles=$cycles > "$out/power/$run.log" 2>&1; \
    echo $? > "$out/power/$run.status") &
done
wait
sim_seconds=$((SECONDS - start))

# WINDOWS
# The harness ends the run when its window closes, so the bench never prints its verdict. A window
# must lie inside the steady phase of its run, and its VCD must span exactly the window.
for run in virus workload mbist; do
  [ -z "${given[$run]}" ] || continue
  log=$out/power/$run.log
  status=$(cat "$out/power/$run.status")
  [ "$status" -ne 124 ] || fail "the $run run timed out after $limit s"
  [ "$status" -eq 0 ] || fail "the $run run exited with $status, see $log"
  ! grep -q "BENCH FAIL" "$log" || fail "the bench failed in the $run run, see $log"
  from=$(sed -n 's/^NETLIST window from \([0-9]*\) ps$/\1/p' "$log")
  to=$(sed -n 's/^NETLIST window to \([0-9]*\) ps,.*/\1/p' "$log")
  [ -n "$from" ] && [ -n "$to" ] || fail "the $run run opened or closed no window, see $log"
  case $run in
    virus)
      steady=$(sed -n 's/^FIGURE virus_from_ns \([0-9]*\)$/\1/p' "$log")
      [ -n "$steady" ] || fail "the virus run printed no virus_from_ns"
      # The bench keeps the refinement running for at least 40,000 core cycles after virus_from_ns.
      [ "$from" -ge $((steady * 1000)) ] && [ "$to" -le $((steady * 1000 + 40000 * period_ps)) ] \
        || fail "the virus window $from to $to ps is outside its steady window from $steady ns"
      ;;
    workload)
      ! grep -q "^NETLIST irq_done rise" "$log" || fail "the workload job ended inside its window"
      ;;
    mbist)
      rises=$(grep -c "^PROBE .* enable rise " "$log" || true)
      [ "$rises" -eq 18 ] || fail "$rises BIST enables rose before the mbist window closed, expected 18"
      ! grep -q "^PROBE .* enable fall " "$log" || fail "a BIST enable fell inside the mbist window"
      ;;
  esac

  vcd=$out/power/$run.vcd
  [ -s "$vcd" ] || fail "the $run run wrote no VCD"
  first=$(grep -m 1 "^#" "$vcd" | tr -d "#")
  last=$(tail -c 65536 "$vcd" | grep "^#" | tail -1 | tr -d "#")
  [ "$first" = "$from" ] && [ "$last" = "$to" ] \
    || fail "the $run VCD spans ${first:-nothing} to ${last:-nothing} ps, not its window $from to $to ps"
  given[$run]=$vcd
done

# POWER
# One sta session reads the netlists and the four partition SPEFs once, then each run's activity.
vcds="virus ${given[virus]} workload ${given[workload]} mbist ${given[mbist]}"
start=$SECONDS
(cd "$root" && PART_NETLIST=$part_netlist TOP_NETLIST=$top_netlist PART_SPEF=$part_spef TOP_SPEF=$top_spef \
  POWER_VCDS=$vcds POWER_DIR=$out/power VCD_SCOPE=netlist_tb/bench/dut \
  timeout 5400 sta -no_init -exit -threads "${STA_THREADS:-2}" "$here/power.tcl") > "$out/power/sta.log" 2>&1 \
  || fail "sta stopped, see $out/power/sta.log"
! grep -qE "^(Error|\[ERROR)" "$out/power/sta.log" || fail "sta reported an error, see $out/power/sta.log"
sta_seconds=$((SECONDS - start))
echo "simulation $sim_seconds s, power analysis $sta_seconds s, windows of $cycles core cycles after $settle"

python3 "$here/ratios.py" "$out/power" "$ratio_min" "$share_min" "$estimate"
