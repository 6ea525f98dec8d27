#!/bin/bash
# Probe r11t (run by hand; make never runs it): the stacks and tops steps on a scratch folder holding a copy of run r10's 6_final.odb and objects/die.tcl
export ROOT=/work/main BUILD=/var/cache/t11/flow NUM_THREADS=12 DROUTE_END_ITER=64
cd $ROOT
for s in stacks tops; do
  openroad -python -no_splash -exit flow/trunk_eco.py $s > $BUILD/logs/8_1_$s.log 2>&1 || { echo "$s failed"; grep "^trunk_eco" $BUILD/logs/8_1_$s.log | tail; exit 1; }
  grep "^trunk_eco" $BUILD/logs/8_1_$s.log
done
