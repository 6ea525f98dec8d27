#!/bin/sh
# Four-state check without a reset
set -u
netlist="${1:-build/flow/1_synth.v}"
mkdir -p build/xcheck
echo "running the four-state check with both resets left released"
if scripts/xcheck.sh "$netlist" +hold_reset=0 > build/xcheck/no_reset.log 2>&1; then
    echo "XCHECK SELF-TEST FAIL: the run without reset passed"
    exit 1
fi
grep -q "^unknown .* control output" build/xcheck/no_reset.log || { echo "XCHECK SELF-TEST FAIL: the check did not run or saw no unknown output"; exit 1; }
echo "XCHECK SELF-TEST PASS: unknown outputs were caught"
