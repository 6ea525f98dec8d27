#!/bin/bash
# Probe r11t (run by hand; make never runs it): test of the corners steps on run r10's 8_final.odb (as 8_cleaned.odb); the five trunk-pair markers are
# taken out of the find report before the corners step, since those are parted by the stacks step
export ROOT=/work/main BUILD=/var/cache/t11e/flow NUM_THREADS=12 DROUTE_END_ITER=64
cd $ROOT
openroad -python -no_splash -exit flow/trunk_eco.py corners_find > $BUILD/logs/8_1_corners_find.log 2>&1 || { echo find failed; exit 1; }
grep "^trunk_eco" $BUILD/logs/8_1_corners_find.log
cp $BUILD/reports/8_trunks_corners_find.rpt $BUILD/reports/find_full.rpt
python3 - <<'PY'
import re
p='/var/cache/t11e/flow/reports/8_trunks_corners_find.rpt'
t=open(p).read()
trunks={n.replace('\\','') for n in open('/var/cache/t11e/flow/objects/8_trunk_nets.txt').read().split()}
parts=t.split("violation type: ")
keep=[parts[0]]; dropped=0
for b in parts[1:]:
    nets=[n.replace('\\','') for n in re.findall(r"net:(\S+)", b.split("bbox")[0])]
    if b.startswith("Corner Spacing") and len(nets)==2 and all(n in trunks for n in nets):
        dropped+=1; continue
    keep.append(b)
open(p,'w').write("violation type: ".join(keep))
print("dropped trunk pairs:", dropped)
PY
flow/trunk_retry.sh corners || { echo corners failed; exit 1; }
openroad -python -no_splash -exit flow/trunk_eco.py corners_check > $BUILD/logs/8_1_corners_check.log 2>&1
echo "check exit $?"
grep "^trunk_eco" $BUILD/logs/8_1_corners_check.log
