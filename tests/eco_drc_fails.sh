#!/bin/sh
# Bad input of the crossing ECO's differential DRC: a 10 nm wide M1 rectangle added beside an ECO
# inverter of the layout after the ECO must fail the check. The check runs on a 5 um box there.
#   tests/eco_drc_fails.sh BEFORE.gds AFTER.gds AFTER.odb OUT
set -eu
test $# -eq 4 || { echo "usage: $0 BEFORE.gds AFTER.gds AFTER.odb OUT"; exit 1; }
out=$4
mkdir -p "$out"
python=${PYTHON_EXE:-python3}
"$python" scripts/eco_drc.py inject "$2" "$out/broken.gds" 19/0 4.000 97.000 4.010 97.200 > "$out/inject.log" 2>&1 \
    || { cat "$out/inject.log"; echo "ECO DRC SELF-TEST FAIL: the bad input was not written"; exit 1; }
if scripts/eco_drc.sh "$1" "$out/broken.gds" "$3" "$out/check" 1.5 94.5 6.5 99.5 > "$out/check.log" 2>&1; then
    cat "$out/check.log"
    echo "ECO DRC SELF-TEST FAIL: the added M1 rectangle was not caught"
    exit 1
fi
grep -q "^ECO DRC FAIL: [0-9]* markers in the ECO's region" "$out/check.log" \
    || { cat "$out/check.log"; echo "ECO DRC SELF-TEST FAIL: the check failed for another reason"; exit 1; }
grep "^new	\|^markers:" "$out/check.log" | head -n 6
echo "ECO DRC SELF-TEST PASS: the added M1 rectangle was caught"
