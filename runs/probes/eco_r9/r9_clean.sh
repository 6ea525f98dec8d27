#!/bin/bash
# The clean step by hand on r8r's repaired database (run r9c): scratch build folder B holds
# 8_repaired.odb (a link to r8r's 8_final.odb), 6_final.v and 6_final_pg.v, and objects/8_clean_destroy.txt
# with the pin u_sched/prior_q\[0\]\[134\]$_DFFE_PP_/SI
export DESIGN=brenta_smi NUM_THREADS=12 ROOT=/work/main BUILD=/var/cache/t6/B PLATFORM_OUT=/work/clean5/build/platform
export KIT=$FLOW_HOME/platforms/asap7 CLOCK_PERIOD_PS=1176 DROUTE_END_ITER=12
t=$(date +%s)
openroad -python -no_splash -exit $ROOT/flow/trunk_eco.py clean > $BUILD/logs/8_1_clean_fixed.log 2>&1; s=$?
grep "^trunk_eco" $BUILD/logs/8_1_clean_fixed.log
echo "clean exit $s after $(( $(date +%s) - t )) s"
