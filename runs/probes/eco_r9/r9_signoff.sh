#!/bin/bash
# The ECO's sign-off on the clean step's database made by hand (scratch folder BUILD), in r5's clone
# (/work/clean5, whose build folder holds r5's release 1.2 databases): the clean step's views are
# copied over 8_final there, and the ECO's configuration runs
BUILD=${BUILD:-/var/cache/t6/B}
FLOWDIR=/var/cache/clean5_build/flow
for f in 8_final.odb 8_final.def 8_final.v 8_final_pg.v 8_final.gds 8_final.spef; do cp $BUILD/$f $FLOWDIR/$f || exit 1; done
cd /work/clean5 && signoff run signoff/brenta_smi_eco.toml --out build/signoff/brenta_smi_eco > /var/cache/r9_signoff.log 2>&1
tail -5 /var/cache/r9_signoff.log
