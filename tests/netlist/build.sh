#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=${PRF_ROOT:-$(cd "$here/../.." && pwd)}
top_netlist=${TOP_NETLIST:-$root/build/prf_top/6_final.v}
part_netlist=${PART_NETLIST:-$root/build/prf_part/6_final.v}
out=${OUT_DIR:-$root/build/netlist}
jobs=${JOBS:-2}
kind=${1:-bist}

fail() {
  echo "FAIL netlist build ($kind): $*"
  exit 1
}

# TOOLS AND FILES
command -v verilator > /dev/null || fail "verilator not found"
command -v yosys > /dev/null || fail "yosys not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$top_netlist" "$part_netlist" "$liberty" "${models[@]}" "$root/tb/prf_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q "^module prf_top\b" "$top_netlist" || fail "$top_netlist holds no module prf_top"
grep -q "^module prf_part\b" "$part_netlist" || fail "$part_netlist holds no module prf_part"
parts=$(grep -cE "^ *prf_part +u_part_(nw|ne|sw|se) " "$top_netlist" || true)
[ "$parts" -eq 4 ] || fail "$top_netlist instantiates prf_part $parts times, expected u_part_nw, ne, sw and se"

mkdir -p "$out/cells" "$out/$kind"

# CELL MODELS
# Combinational cells come from the Liberty functions. Flops, latches and clock gates are in
# sequential_cells.v, since the Liberty gives the clock gates no function and a latch model must open
# on the right clock level.
yosys -q -p "read_liberty -ignore_miss_func $liberty; \
  delete sg13g2_*df* sg13g2_dl[hl]* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold; \
  write_verilog -noattr $out/cells/combinational_cells.v" > "$out/cells.log" 2>&1 \
  || fail "yosys could not write the cell models, see $out/cells.log"

# The internal wires of these models are kept out of the trace. They are not cell pins, so read_vcd has
# no use for them, and the netlists hold about 500,000 of them.
sed -i 's|^  wire \(_[0-9]*_\);$|  /* verilator tracing_off */\n  wire \1;\n  /* verilator tracing_on */|' \
  "$out/cells/combinational_cells.v"
grep -q "verilator tracing_off" "$out/cells/combinational_cells.v" || fail "no internal wire was found in the cell models"

# Every cell that the netlists use must have a model, and none may be a tri-state or bus holder.
grep -hoE "^ *sg13g2_[a-z0-9_]+ " "$top_netlist" "$part_netlist" | tr -d ' ' | sort -u > "$out/cells/used.txt"
grep -hoE "^module sg13g2_[a-z0-9_]+" "$out/cells/combinational_cells.v" "$here/sequential_cells.v" \
  | sed 's/^module //' | sort -u > "$out/cells/modelled.txt"
missing=$(comm -23 "$out/cells/used.txt" "$out/cells/modelled.txt" | tr '\n' ' ')
[ -z "$missing" ] || fail "no model for $missing"

# BUILD
sources=(
  "$here/netlist.vlt" "$here/netlist_tb.sv" "$root/tb/prf_tb.sv"
  "$out/cells/combinational_cells.v" "$here/sequential_cells.v" "${models[@]}"
  "$part_netlist" "$top_netlist"
)
# Only the power runs trace, since tracing makes the model much slower to build and run. The traced
# model is built without gate optimization, because with it Verilator 5.046 faults in V3Descope on
# these netlists (two hold buffers on bits of one input bus are enough to trigger it). Names with a
# leading underscore are traced too, since many cell instances have one.
flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module netlist_tb
  --x-assign unique --x-initial unique)
case $kind in
  bist) ;;
  power) flags+=(--trace --trace-underscore -fno-gate) ;;
  *) fail "unknown model '$kind', expected bist or power" ;;
esac
stamp=$( { sha256sum "${sources[@]}" | cut -d " " -f 1; echo "${flags[*]}"; verilator --version; } | sha256sum | cut -c1-16)
if [ -x "$out/$kind/obj/sim" ] && [ "$(cat "$out/$kind/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "PASS netlist build ($kind): $out/$kind/obj/sim is up to date"
  exit 0
fi
rm -rf "$out/$kind/obj"
start=$SECONDS
(cd "$root" && verilator "${flags[@]}" -j "$jobs" -Mdir "$out/$kind/obj" -o sim "${sources[@]}") > "$out/$kind/build.log" 2>&1 \
  || { grep -E "%Error" "$out/$kind/build.log" | head -20; fail "Verilator stopped, see $out/$kind/build.log"; }
[ -x "$out/$kind/obj/sim" ] || fail "no simulator was written, see $out/$kind/build.log"
echo "$stamp" > "$out/$kind/obj/stamp"
echo "PASS netlist build ($kind): $(wc -l < "$out/cells/used.txt") cell types, $((SECONDS - start)) s"
