#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=${PRF_ROOT:-$(cd "$here/../.." && pwd)}
out=${OUT_DIR:-$root/build/flat_timing}
netlist=${NETLIST:-$root/build/prf_top/6_final.v}
part_netlist=${PART_NETLIST:-$root/build/prf_part/6_final.v}
timeout_s=${TIMEOUT:-3600}

fail() {
  echo "FAIL flat_timing: $*"
  exit 1
}

# One mode and corner a call, or all four at once in parallel.
if [ $# -eq 0 ]; then
  mkdir -p "$out"
  status=0
  pids=()
  for run in func_slow func_fast shift_slow shift_fast; do
    "$0" "${run%_*}" "${run#*_}" > "$out/$run.summary" 2>&1 &
    pids+=($!)
  done
  verdicts=()
  index=0
  for run in func_slow func_fast shift_slow shift_fast; do
    code=0
    wait "${pids[$index]}" || code=$?
    index=$((index + 1))
    cat "$out/$run.summary"
    verdicts+=("$code")
    [ "$code" -eq 0 ] || status=1
  done
  if [ "$status" -eq 0 ]; then
    echo "PASS flat_timing: func and shift at slow and fast"
  elif printf '%s\n' "${verdicts[@]}" | grep -qv '^[02]$'; then
    echo "FAIL flat_timing: see the runs above"
  else
    echo "INCOMPLETE flat_timing: the top's wires were timed as ideal"
  fi
  exit "$status"
fi

[ $# -eq 2 ] || fail "usage: run.sh [func|shift slow|fast]"
mode=$1
corner=$2
case $mode in func | shift) ;; *) fail "unknown mode $mode" ;; esac
case $corner in slow | fast) ;; *) fail "unknown corner $corner" ;; esac
run=${mode}_$corner

top_spef_var=TOP_SPEF_$corner
part_spef_var=PART_SPEF_$corner
part_lib_var=PART_LIB_$corner
sdc_var=SDC_$mode
top_spef=${!top_spef_var:-$root/build/prf_top/6_final_$corner.spef}
part_spef=${!part_spef_var:-$root/build/prf_part/6_final_$corner.spef}
part_lib=${!part_lib_var:-$root/build/prf_part/prf_part_$corner.lib}
sdc=${!sdc_var:-constraints/prf_top.$mode.sdc}

# TOOLS AND FILES
command -v sta > /dev/null || fail "sta not found"
[ -n "${FLOW_HOME:-}" ] || [ -n "${PLATFORM_DIR:-}" ] || fail "neither FLOW_HOME nor PLATFORM_DIR is set"
[ -n "${PDK_ROOT:-}" ] || [ -n "${SRAM_DIR:-}" ] || fail "neither PDK_ROOT nor SRAM_DIR is set"
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
inputs=("$netlist" "$part_netlist" "$part_spef" "$part_lib" "$root/$sdc" "$root/constraints/prf_top.sdc" "$here/flat_timing.tcl")
[ "$top_spef" = none ] || inputs+=("$top_spef")
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "$run: missing $file"
done
macros=$(grep -ohE '\bRM_IHPSG13_[A-Za-z0-9_]+' "$netlist" "$part_netlist" | sort -u | tr '\n' ' ')
[ -n "$macros" ] || fail "$run: no SRAM macro in the netlists"

mkdir -p "$out"

# CROSSING NETS
# Both modes of a corner share one set of joined files. The lock lets the first run write it while the
# other waits, and the stamp makes a later run write it again when an input changes.
joined=none
if [ "$top_spef" != none ]; then
  command -v python3 > /dev/null || fail "python3 not found"
  command -v flock > /dev/null || fail "flock not found"
  joined=$out/spef_$corner
  mkdir -p "$joined"
  exec 9> "$joined.lock"
  flock 9
  stamp=$(cat "$top_spef" "$part_spef" "$here/join_crossings.py" | sha256sum | cut -d' ' -f1)
  if [ "$(cat "$joined/stamp" 2> /dev/null)" != "$stamp" ]; then
    rm -f "$joined"/*
    python3 "$here/join_crossings.py" "$top_spef" "$part_spef" "$joined" > "$joined/join.log" 2>&1 \
      || { tail -5 "$joined/join.log"; fail "$run: the crossing nets were not joined, see $joined/join.log"; }
    echo "$stamp" > "$joined/stamp"
  fi
  exec 9>&-
  sed 's/^/JOIN /' "$joined/join.log"
fi

export MODE=$mode CORNER=$corner OUT_DIR=$out NETLIST=$netlist PART_NETLIST=$part_netlist
export TOP_SPEF=$top_spef PART_SPEF=$part_spef PART_LIB=$part_lib SDC=$sdc JOINED_DIR=$joined
export PLATFORM_DIR=$platform SRAM_DIR=$sram MACROS=$macros VIEW_TOLERANCE=${VIEW_TOLERANCE:-0.03}

session() {
  local model=$1 report=$2
  local measure=()
  [ -x /usr/bin/time ] && measure=(/usr/bin/time -f 'SESSION %e s, %M KB peak' -o "$report.time")
  rm -f "$report" "$report.time"
  local code=0
  (cd "$root" && PART_MODEL=$model timeout "$timeout_s" "${measure[@]}" \
    sta -no_init -no_splash -threads 1 -exit "$here/flat_timing.tcl") > "$report" 2>&1 || code=$?
  if [ -f "$report.time" ]; then
    grep '^SESSION' "$report.time" >> "$report" || true
    rm -f "$report.time"
  else
    echo "SESSION peak memory not measured (/usr/bin/time missing)" >> "$report"
  fi
  [ "$code" -ne 124 ] || fail "$run: the $model session timed out after $timeout_s s, see $report"
  session_status=$code
}

# VIEW SESSION
# The top with the partition's Liberty view gives each crossing pin's slack as the top's own timing sees it.
session view "$out/${run}_view.rpt"
view_ok=1
grep -q "^PASS flat_timing view $mode $corner" "$out/${run}_view.rpt" || view_ok=0

# FLAT SESSION
report=$out/$run.rpt
session netlist "$report"
grep -E '^(TOP_SPEF=none|FIGURE|FAIL:|SESSION)' "$report" || true
sed -n '/^CROSSING NETS/,/^$/p' "$report"
grep '^SESSION' "$out/${run}_view.rpt" | sed 's/^SESSION/SESSION view/'
for heading in "PARASITICS $corner" "CONSTRAINTS $mode" "ANNOTATION $corner" "CROSSING NETS $corner" \
    "CONSTRAINT CHECK $mode $corner" "SETUP $mode $corner" \
    "HOLD $mode $corner" "SETUP CROSSINGS TOP TO PARTITION" "SETUP CROSSINGS PARTITION TO TOP" \
    "HOLD CROSSINGS TOP TO PARTITION" "HOLD CROSSINGS PARTITION TO TOP" "VIEW AGAINST NETLIST $mode $corner" "VERDICT"; do
  grep -qx "$(echo "$heading" | tr '[:lower:]' '[:upper:]')" "$report" || fail "$run: no section '$heading' in $report"
done
for figure in setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns; do
  grep -qE "^FIGURE $figure (-?[0-9]+\.[0-9]+|none)$" "$report" || fail "$run: no figure $figure in $report"
done
if [ "$view_ok" -eq 0 ]; then
  grep -E '^(FAIL|Error)' "$out/${run}_view.rpt" | head -10 || true
  fail "$run: the view session failed, see $out/${run}_view.rpt"
fi
verdict=$(grep -E "^(PASS|FAIL|INCOMPLETE) flat_timing $mode $corner" "$report" | tail -1 || true)
case $verdict in
  PASS*)
    [ "$session_status" -eq 0 ] || fail "$run: the session passed but exited with status $session_status"
    echo "$verdict"
    ;;
  INCOMPLETE*)
    echo "$verdict"
    exit 2
    ;;
  FAIL*)
    fail "${verdict#FAIL flat_timing }, see $report"
    ;;
  *)
    grep -E '^Error' "$report" | head -5 || true
    fail "$run: the session ended without a verdict, see $report"
    ;;
esac
