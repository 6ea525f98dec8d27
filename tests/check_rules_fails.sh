#!/bin/sh
# Rule check against a database that breaks every rule
set -eu
good="${1:-build/flow/6_final.odb}"
bad=build/tests/broken_rules.odb
log=build/tests/broken_rules.log
mkdir -p build/tests

echo "breaking $good: a trunk on M3, a wire on a reserved track, a padded cell moved"
openroad -python -exit -no_splash tests/cases/break_rules.py "$good" "$bad"

if openroad -python -exit -no_splash scripts/check_rules.py "$bad" build/tests/broken_rules.txt > "$log" 2>&1; then
    echo "RULE CHECK SELF-TEST FAIL: the broken database passed"
    exit 1
fi
for rule in trunk_layers reserved_tracks padding; do
    if grep -Eq "^$rule	0$" build/tests/broken_rules.txt || ! grep -q "^$rule	" build/tests/broken_rules.txt; then
        echo "RULE CHECK SELF-TEST FAIL: $rule not caught"
        exit 1
    fi
    echo "rule check caught $rule"
done
echo "RULE CHECK SELF-TEST PASS: the broken database failed as expected"
