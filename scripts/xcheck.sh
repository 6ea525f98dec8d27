#!/bin/sh
# Four-state reset check in Icarus
set -eu
netlist="${1:-build/flow/1_synth.v}"
shift || true
out=build/xcheck
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out
test -f "$netlist" || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }

# Rename the kit's RVT models for the flavours in use
echo "building cell models in $out"
cat $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v \
    $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v > $out/cells_R.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $out/cells_R.v > $out/cells_L.v
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' $out/cells_R.v > $out/cells_SL.v

# Give fill and tap cells empty models, since they have no logic
grep -oE "^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*" "$netlist" | sort -u | \
    awk '{print "module " $1 " ();\nendmodule"}' > $out/physical.v

# Compile and run
echo "compiling $netlist"
iverilog -g2012 -I tests -o $out/xcheck.vvp -s xcheck_tb tests/xcheck_tb.v rtl/model/fakeram_256x64.sv \
    $out/cells_L.v $out/cells_SL.v $out/physical.v "$netlist" 2> $out/compile.log || { cat $out/compile.log; echo "XCHECK FAIL: compile"; exit 1; }
vvp -n $out/xcheck.vvp "$@" | tee $out/xcheck.log
grep -q "^XCHECK PASS" $out/xcheck.log
