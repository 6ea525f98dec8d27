#!/bin/sh
# Differential DRC of the crossing ECO's region
#   scripts/eco_drc.sh BEFORE.gds AFTER.gds AFTER.odb OUT [X0 Y0 X1 Y1]
# (with the box given, the database is not read)
# Cuts the same tiles out of the layout before the ECO (release 1.3, 8_final.gds) and after it
# (release 1.4, 9_final.gds), flat, and runs the platform's KLayout DRC deck on every cut. The tiles
# are 10 um, over a box given in um or taken from the database after the ECO: every eco_* cell and
# every cell on their nets, 5 um wider on each side. Each cut is its tile 1 um wider on every side,
# and a marker counts in the tile that holds its centre, so that the cut's own edges, which cut
# shapes and cells apart, make none that counts. The check fails on a marker after the ECO that the
# same tile before it lacks, of a rule that the layout before the ECO breaks nowhere in these tiles.
# New markers of the rules that it does break there (rules that the platform's own layouts break
# everywhere) are counted and listed, not judged. The sign-off's DRC samples 57 of the die's 285
# windows of 10 um, so it need not cover the ECO's region.
set -eu
test $# -eq 4 || test $# -eq 8 || { echo "usage: $0 BEFORE.gds AFTER.gds AFTER.odb OUT [X0 Y0 X1 Y1]"; exit 1; }
before=$1
after=$2
database=$3
out=$4
python=${PYTHON_EXE:-python3}
fail() {
    echo "ECO DRC FAIL: $1"
    exit 1
}
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"
for file in "$before" "$after" "$database" "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc"; do
    test -f "$file" || fail "no $file"
done
command -v klayout >/dev/null 2>&1 || fail "klayout is not installed"
rm -rf "$out" && mkdir -p "$out"

if [ $# -eq 8 ]; then
    box="$5 $6 $7 $8"
else
    openroad -python -no_splash -exit scripts/eco_drc.py box "$database" 5 > "$out/box.txt" 2> "$out/box.log" \
        || { cat "$out/box.txt" "$out/box.log"; fail "box"; }
    grep "^#" "$out/box.txt"
    box=$(grep "^box " "$out/box.txt" | cut -d" " -f2-)
fi
test -n "$box" || fail "no box"

"$python" scripts/eco_drc.py run "$before" "$after" "$out/cuts" "${NUM_THREADS:-4}" $box | tee "$out/compare.txt"
grep -q "^ECO DRC PASS" "$out/compare.txt"
