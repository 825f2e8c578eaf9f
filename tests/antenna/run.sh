#!/bin/sh
# Stricter antenna check of a merged GDS: the kit's antenna deck, changed at run time so that no driver's
# diffusion protects a gate and a diode counts only where the layer being judged already joins it.
# Usage: GDS=file.gds TOPCELL=name OUT_DIR=folder [ANTENNA_THREADS=4] tests/antenna/run.sh
set -u
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
threads=${ANTENNA_THREADS:-4}
mkdir -p "$OUT_DIR"
# The kit's deck takes a relative report path from the layout's folder, so every path is made absolute.
OUT_DIR=$(cd "$OUT_DIR" && pwd)
case "$GDS" in /*) ;; *) GDS=$(pwd)/$GDS ;; esac
if [ ! -f "$deck" ] || [ ! -f "$GDS" ]; then
    echo "FAIL antenna: missing input: $deck or $GDS"
    exit 1
fi
strict=$OUT_DIR/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$strict"
# Each change must have taken; a changed kit deck stops the check instead of running it unchanged.
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    if ! grep -qF "$pattern" "$strict"; then
        echo "FAIL antenna: the kit's deck no longer takes the change to: $pattern"
        exit 1
    fi
done
rm -f "$OUT_DIR/antenna.lyrdb"
start=$(date +%s)
if ! klayout -b -r "$strict" -rd threads="$threads" -rd input="$GDS" -rd topcell="$TOPCELL" \
        -rd report="$OUT_DIR/antenna.lyrdb" > "$OUT_DIR/klayout.log" 2>&1; then
    tail -20 "$OUT_DIR/klayout.log"
    echo "FAIL antenna: klayout stopped, see $OUT_DIR/klayout.log"
    exit 1
fi
echo "klayout: $(($(date +%s) - start)) s at $threads threads"
if grep -q "^ERROR" "$OUT_DIR/klayout.log"; then
    grep "^ERROR" "$OUT_DIR/klayout.log"
    echo "FAIL antenna: klayout reported an error, see $OUT_DIR/klayout.log"
    exit 1
fi
exec ${PYTHON:-python3} tests/antenna/judge.py "$OUT_DIR/antenna.lyrdb"
