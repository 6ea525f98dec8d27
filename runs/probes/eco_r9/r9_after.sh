#!/bin/bash
# After the clean step by hand on r8r's repaired database (scratch folder BUILD): the rule script, the
# GDS, extraction and the four mode reports (flow/Makefile, steps 8_3_gds, 8_2_extract, 8_2_trunks)
export DESIGN=brenta_smi NUM_THREADS=4 ROOT=/work/main BUILD=${BUILD:-/var/cache/t6/B} PLATFORM_OUT=/work/clean5/build/platform
export KIT=$FLOW_HOME/platforms/asap7 CLOCK_PERIOD_PS=1176 SETUP_MARGIN=0.0 DROUTE_END_ITER=64
cd $BUILD
OR="openroad -no_init -no_splash -exit -threads 4"
(cd $ROOT && openroad -python -no_splash -exit scripts/check_rules.py $BUILD/8_final.odb $BUILD/reports/8_rules.txt > $BUILD/logs/8_rules.log 2>&1; grep -h "^RULES" $BUILD/logs/8_rules.log) &
$PYTHON_EXE $ROOT/flow/gds.py $PLATFORM_OUT/platform.tcl $BUILD/8_final.def $BUILD/8_final.gds > logs/8_3_gds.log 2>&1 || echo "gds failed" &
STAGE_DB=$BUILD/8_final.odb SPEF=$BUILD/8_final.spef $OR $ROOT/flow/extract.tcl > logs/8_2_extract.log 2>&1 || exit 1
rm -f reports/8_2_trunks_modes.txt
for m in func shift; do for c in SS FF; do
  STAGE=8_2_trunks STAGE_DB=$BUILD/8_final.odb SPEF=$BUILD/8_final.spef MODE=$m CORNERS=$c SDC_FILES=$ROOT/constraints/$m.sdc \
    $OR $ROOT/flow/report_mode.tcl > logs/8_2_trunks_${m}_$c.log 2>&1 &
done; done; wait
cat reports/8_2_trunks_modes.txt
ls -la 8_final.gds
