#!/bin/bash
# After probe r10k's fix step: the GDS, the rule script and the ECO sign-off's routing and drc checks on
# the probe's 8_final, in a clone (/work/probe10) whose build/flow holds r10's 6_final.odb and 1_synth.v
# and gets the probe's 8_final.odb and .gds. Run by hand.
set -e
BUILD=${BUILD:-/var/cache/r10k/B}
ROOT=/work/main
PLATFORM=/var/cache/clean9_build/platform/platform.tcl
cd $ROOT
$PYTHON_EXE flow/gds.py $PLATFORM $BUILD/8_final.def $BUILD/8_final.gds > $BUILD/gds.log 2>&1
openroad -python -exit -no_splash scripts/check_rules.py $BUILD/8_final.odb $BUILD/rules.txt | tail -n 3
cp $BUILD/8_final.odb $BUILD/8_final.gds /work/probe10/build/flow/
cd /work/probe10
signoff run signoff/brenta_smi_eco.toml --only routing,drc --out build/signoff/corners > $BUILD/signoff_corners.log 2>&1 || true
grep -E "^(PASS|FAIL|SIGNOFF)|^        fail" $BUILD/signoff_corners.log
