#!/bin/sh
# Scan shift simulation
set -eu
cd "$(dirname "$0")/../.."

fail() {
    echo "SCAN SHIFT FAIL: $1"
    exit 1
}

# Check the tools
for tool in openroad iverilog vvp timeout stdbuf; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done

# Pick the latest database unless one is given
. tests/scan_shift/database.sh
database=$(latest_database "${1:-}")
[ -n "$database" ] && [ -f "$database" ] || fail "no database ${database:-in build/flow}"
listing="${SCAN_CHAINS:-build/flow/scan_chains.txt}"
[ -f "$listing" ] || fail "no chain listing $listing"
out="${2:-build/scanshift/latest}"
mkdir -p "$out"
echo "scan shift: $database, chains listed in $listing, output in $out"

# Write the netlist and trace the chains
echo "scan shift: writing the netlist"
openroad -python -exit -no_splash -threads "${NUM_THREADS:-4}" tests/scan_shift/write_netlist.py \
    "$database" "$listing" "$out/brenta_smi.v" "$out/chains.txt" > "$out/netlist.log" 2>&1 \
    || { cat "$out/netlist.log"; fail "netlist"; }
grep "^netlist:" "$out/netlist.log" | grep -v "shares its net's name" || true
grep "shares its net's name" "$out/netlist.log" | head -3
traced=$(grep -c " ok$" "$out/chains.txt" || true)
clashes=$(sed -n "s/^netlist: \([0-9]*\) instances share a net's name$/\1/p" "$out/netlist.log")
[ -n "$clashes" ] || fail "netlist log has no name check"

# Rename the kit's RVT models for the flavours in use
# Give each flop output 20 ps of delay, because the zero-delay clock tree
# otherwise lets a flop see its neighbour's new value in the same edge.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$out/cells"
mkdir -p "$models"
echo "scan shift: building cell models in $models"
{
    echo '`timescale 1ns/1ps'
    cat $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
        $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v \
        $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
} | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.020 (\2, \3);/' > "$models/cells_R.v"
grep -q 'buf #0.020 (QN, int_fwire_IQN)' "$models/cells_R.v" || fail "flop output delay not applied to the models"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/cells_R.v" > "$models/cells_L.v"
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' "$models/cells_R.v" > "$models/cells_SL.v"

# Compile
echo "scan shift: compiling"
iverilog -g2012 -I tests -o "$out/scan_shift.vvp" -s scan_shift_tb tests/scan_shift/scan_shift_tb.v \
    rtl/model/fakeram_256x64.sv "$models/cells_L.v" "$models/cells_SL.v" "$out/brenta_smi.v" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }

# Shift every chain
echo "scan shift: simulating"
rm -f "$out/vvp.status"
{ timeout 3600 stdbuf -oL vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" 2>&1; echo $? > "$out/vvp.status"; } | tee "$out/shift.log"
status=$(cat "$out/vvp.status" 2>/dev/null || echo missing)
[ "$status" = 0 ] || fail "simulator exit status $status"

# Judge the trace and the simulation together
verdict=$(grep "^SCAN SHIFT" "$out/shift.log" | tail -1)
[ "$verdict" = "SCAN SHIFT PASS" ] || fail "simulation"
[ "$traced" -eq 16 ] || fail "only $traced of 16 chains trace as listed"
[ "$clashes" -eq 0 ] || fail "every chain shifts, but $clashes instances share a net's name, so the written netlist is not legal Verilog"
echo "SCAN SHIFT PASS"
