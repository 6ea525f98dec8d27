#!/bin/sh
# Scan shift test against a broken chain
set -eu
cd "$(dirname "$0")/../.."

# Pick the latest database unless one is given
. tests/scan_shift/database.sh
database=$(latest_database "${1:-}")
listing="${SCAN_CHAINS:-build/flow/scan_chains.txt}"
out=build/scanshift/broken
chain=7
position=300
mkdir -p $out
[ -n "$database" ] && [ -f "$database" ] || { echo "BREAK CHAIN FAIL: no database $database"; exit 1; }

# Open one SI pin in a copy
echo "break chain: opening chain $chain at position $position in a copy of $database"
openroad -python -exit -no_splash tests/scan_shift/break_chain.py \
    "$database" "$listing" $out/broken.odb $chain $position > $out/break.log 2>&1 \
    || { cat $out/break.log; echo "BREAK CHAIN FAIL: cannot break the chain"; exit 1; }
grep "^break:" $out/break.log

# Expect the shift test to fail on that chain alone
status=0
tests/scan_shift/run.sh $out/broken.odb $out > $out/run.log 2>&1 || status=$?
grep -E "^(chain|SCAN SHIFT|netlist: chain $chain )" $out/run.log || true
if [ $status -eq 0 ]; then
    echo "BREAK CHAIN FAIL: the shift test passed a broken chain"
    exit 1
fi
grep -q "^chain $chain FAIL" $out/run.log || { echo "BREAK CHAIN FAIL: the simulation did not catch chain $chain"; exit 1; }
others=$(grep -c "^chain [0-9]* FAIL" $out/run.log)
[ "$others" -eq 1 ] || { echo "BREAK CHAIN FAIL: $others chains failed, expected chain $chain alone"; exit 1; }
echo "BREAK CHAIN PASS: the shift test caught the open SI on chain $chain"
