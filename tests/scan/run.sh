#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=${PRF_ROOT:-$(cd "$here/../.." && pwd)}
level=${1:-}

case "$level" in
  part)
    design=prf_part
    netlist=${NETLIST:-$root/build/prf_part/6_final.v}
    part_netlist=""
    ;;
  top)
    design=prf_top
    netlist=${NETLIST:-$root/build/prf_top/6_final.v}
    part_netlist=${PART_NETLIST:-$root/build/prf_part/6_final.v}
    ;;
  *)
    echo "FAIL scan: give the level, part or top"
    exit 1
    ;;
esac
out=${OUT_DIR:-$root/build/scan/$level}

fail() {
  echo "FAIL scan $level: $*"
  exit 1
}

# TOOLS AND FILES
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for file in "$netlist" $part_netlist "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out"
rm -f "$out"/trace.log "$out"/trace_lengths.txt "$out"/sim.log "$out"/scan_shift.vvp

# SIMULATION NETLISTS
# Every scan flop is renamed to its wrapper in scan_flops.v, which gives Q a delay. Filler cells have
# no pins and are left out.
rename='s/^( *)sg13g2_(sdfrbpq?_[0-9]+) /\1scan_delay_\2 /'
filler='/^ *sg13g2_(fill|decap)_[0-9]+ [^ ]+ \(\);$/d'
sed -E -e "$rename" -e "$filler" "$netlist" > "$out/$design.v"
sources=("$out/$design.v")
renamed=$(grep -c '^ *scan_delay_' "$out/$design.v" || true)
if [ -n "$part_netlist" ]; then
  sed -E -e "$rename" -e "$filler" "$part_netlist" > "$out/prf_part.v"
  sources+=("$out/prf_part.v")
  instances=$(grep -cE '^ *prf_part ' "$netlist" || true)
  renamed=$((renamed + instances * $(grep -c '^ *scan_delay_' "$out/prf_part.v" || true)))
fi

# BUILD
# Icarus builds in the background while the chains are traced. The kit's cell models give one "sorry"
# per edge-sensitive timing path, which the functional simulation does not use, so those lines are left
# out of the echo.
defines=(-DFUNCTIONAL)
[ "$level" = top ] && defines+=(-DSCAN_TOP)
iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$out/scan_shift.vvp" "$here/scan_shift_tb.sv" \
  "$here/scan_flops.v" "${sources[@]}" "${models[@]}" > "$out/build.log" 2>&1 &
build=$!

# TRACE
trace_status=0
SCAN_DESIGN=$design NETLIST=$netlist PART_NETLIST=$part_netlist TRACE_LENGTHS=$out/trace_lengths.txt \
  timeout 600 openroad -no_init -exit -threads 1 "$here/trace_chains.tcl" > "$out/trace.log" 2>&1 || trace_status=$?
build_status=0
wait $build || build_status=$?
if [ "$build_status" -ne 0 ]; then
  grep -v "ifnone with an edge-sensitive path" "$out/build.log" | grep -iE "error|unable|unknown" | head -20 || true
  fail "the bench does not build, see $out/build.log"
fi

grep -E '^(partition instances|scan flops|chains):' "$out/trace.log" || true
grep '^ERROR' "$out/trace.log" | head -40 || true
if ! grep -qE '^(PASS|FAIL) trace' "$out/trace.log" || [ ! -s "$out/trace_lengths.txt" ]; then
  tail -5 "$out/trace.log"
  fail "the trace did not finish (exit status $trace_status), see $out/trace.log"
fi
flops=$(awk '$1 == "flops" { print $2 }' "$out/trace_lengths.txt")
mapfile -t traced < <(awk '$1 == "chain" { print $3 }' "$out/trace_lengths.txt")
longest=0
for length in "${traced[@]}"; do
  if [ "$length" -gt "$longest" ]; then
    longest=$length
  fi
done

# RUN
# The pattern runs 384 cycles past the longest traced chain, so that a delay one cycle off is compared
# over about 12 changes of the pattern, and the bench searches delays up to 256 cycles beyond it.
cycles=$((longest + 384))
sim_status=0
timeout 900 vvp -n "$out/scan_shift.vvp" +cycles=$cycles > "$out/sim.log" 2>&1 || sim_status=$?
grep -E '^(shifted|ERROR)' "$out/sim.log" || true
if [ "$sim_status" -eq 124 ]; then
  fail "simulation timed out"
fi
if [ "$sim_status" -ne 0 ] || ! grep -qE '^(PASS|FAIL) scan_shift' "$out/sim.log"; then
  fail "the simulation did not finish (exit status $sim_status), see $out/sim.log"
fi

# COMPARE
problems=()
grep -q '^PASS trace' "$out/trace.log" || problems+=("$(grep '^FAIL trace' "$out/trace.log" | sed 's/^FAIL trace: //') in the trace")
grep -q '^PASS scan_shift' "$out/sim.log" || problems+=("$(grep '^FAIL scan_shift' "$out/sim.log" | sed 's/^FAIL scan_shift: //') wrong in simulation")
[ "$renamed" -eq "$flops" ] || problems+=("$renamed flops renamed for simulation, $flops scan flops traced")
shifted=0
printf '%-6s %-9s %-7s %-9s\n' chain clock traced simulated
for index in "${!traced[@]}"; do
  clock=$(sed -nE "s/^chain $index: [0-9]+ flops on ([^ ]+).*/\1/p" "$out/trace.log")
  simulated=$(sed -nE "s/^chain $index: ([0-9]+) cycles$/\1/p" "$out/sim.log")
  printf '%-6s %-9s %-7s %-9s\n' "$index" "${clock:--}" "${traced[$index]}" "${simulated:--}"
  if [ -z "$simulated" ]; then
    continue
  fi
  shifted=$((shifted + simulated))
  [ "$simulated" -eq "${traced[$index]}" ] || problems+=("chain $index has ${traced[$index]} flops and shifts in $simulated cycles")
done
[ "$shifted" -eq "$flops" ] || problems+=("the chains shift through $shifted of $flops scan flops")

if [ "${#problems[@]}" -gt 0 ]; then
  fail "$(IFS=';'; echo "${problems[*]}" | sed 's/;/, /g')"
fi
echo "PASS scan $level: ${#traced[@]} chains of ${traced[*]} flops, all $flops scan flops, run with $cycles cycles"
