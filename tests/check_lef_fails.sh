#!/bin/sh
# Abstract check against broken abstracts
set -eu
lef="${1:-build/handoff/brenta_smi.lef}"
database="${2:-build/flow/6_final.odb}"
platform=build/platform/platform.tcl
out=build/tests/lef
mkdir -p "$out"
test -f "$lef" || { echo "LEF CHECK SELF-TEST FAIL: no abstract $lef"; exit 1; }

echo "breaking $lef: clk_core moved, a reserved M6 track covered, the keep-out closed on M3"
python3 tests/cases/break_lef.py "$lef" "$out"

for case in moved_pin:pins/position covered_track:tracks/closed closed_keepout:keepout/closed; do
    name="${case%%:*}"
    item="${case#*:}"
    echo "checking $name.lef, expecting $item"
    if openroad -python -exit -no_splash scripts/check_lef.py "$out/$name.lef" "$database" "$platform" > "$out/$name.log" 2>&1; then
        echo "LEF CHECK SELF-TEST FAIL: $name.lef passed"
        exit 1
    fi
    grep -q "^FAIL $item:" "$out/$name.log" || { echo "LEF CHECK SELF-TEST FAIL: $item not caught in $name.lef"; exit 1; }
    grep "^FAIL $item:" "$out/$name.log" | head -1
done
echo "LEF CHECK SELF-TEST PASS: every broken abstract failed as expected"
