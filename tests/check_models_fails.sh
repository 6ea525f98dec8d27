#!/bin/sh
# Model check against a tile that misses its budget
set -eu
work="${1:-build/handoff/work/model_check}"
bad=build/tests/models
mkdir -p "$bad"
for table in "$work"/flat_*.tsv "$work"/tile_*.tsv; do
    test -f "$table" || { echo "MODEL CHECK SELF-TEST FAIL: no slack table $table"; exit 1; }
    cp "$table" "$bad/"
done

echo "breaking the tile at SS: every compute input 20 ps short at setup"
awk -F '\t' 'BEGIN {OFS = "\t"} $1 ~ /^(rd[0-9]_ready|wr[0-9]_valid|wr[0-9]_data)/ {$2 -= 20} {print}' \
    "$work/tile_nominal_SS.tsv" > "$bad/tile_nominal_SS.tsv"

if python3 scripts/compare_models.py compare "$bad" "$bad/report.txt" > "$bad/compare.log" 2>&1; then
    echo "MODEL CHECK SELF-TEST FAIL: the broken tile passed"
    exit 1
fi
grep -q "^SS	nominal	compute in	setup	.*FAIL$" "$bad/report.txt" || { echo "MODEL CHECK SELF-TEST FAIL: compute in setup not caught"; exit 1; }
grep "compute in	setup" "$bad/report.txt" | head -1
echo "MODEL CHECK SELF-TEST PASS: the broken tile failed as expected"
