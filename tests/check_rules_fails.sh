#!/bin/sh
# Rule check against a database that breaks every rule
set -eu
good="${1:-build/flow/6_final.odb}"
bad=build/tests/broken_rules.odb
mkdir -p build/tests

# Count the violations of the database as it is, which may already have some
echo "checking $good as it is"
openroad -python -exit -no_splash scripts/check_rules.py "$good" build/tests/good_rules.txt > build/tests/good_rules.log 2>&1 || true
grep -q "^padding	" build/tests/good_rules.txt || { echo "RULE CHECK SELF-TEST FAIL: no report on $good"; exit 1; }

echo "breaking $good: a trunk on M3, a wire on a reserved track, a padded cell moved"
openroad -python -exit -no_splash tests/cases/break_rules.py "$good" "$bad"

if openroad -python -exit -no_splash scripts/check_rules.py "$bad" build/tests/broken_rules.txt > build/tests/broken_rules.log 2>&1; then
    echo "RULE CHECK SELF-TEST FAIL: the broken database passed"
    exit 1
fi
for rule in trunk_layers reserved_tracks padding; do
    before=$(awk -v rule="$rule" '$1 == rule && NF == 2 {print $2}' build/tests/good_rules.txt)
    after=$(awk -v rule="$rule" '$1 == rule && NF == 2 {print $2}' build/tests/broken_rules.txt)
    if [ -z "$after" ] || [ "$after" -le "${before:-0}" ]; then
        echo "RULE CHECK SELF-TEST FAIL: $rule not caught ($before before, ${after:-no count} after)"
        exit 1
    fi
    echo "rule check caught $rule ($before before, $after after)"
done
echo "RULE CHECK SELF-TEST PASS: the broken database failed as expected"
