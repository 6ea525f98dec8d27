#!/bin/sh
# Crossing order simulation
set -eu
cd "$(dirname "$0")/../.."

fail() {
    echo "CROSSING FAIL: $1"
    exit 1
}

command -v verilator >/dev/null 2>&1 || fail "verilator is not installed"
root=$(pwd)
out="${1:-build/crossing}"
mkdir -p "$out"
shift || true

# Build the APB side and the crossing with the testbench
echo "crossing: building in $out"
verilator --binary --timing --timescale 1ns/1ps -j "${NUM_THREADS:-4}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --top-module crossing_tb --Mdir "$out/obj" -o crossing \
    "$root/tests/crossing/crossing_tb.sv" "$root/rtl/smi_sync.sv" "$root/rtl/smi_reset_sync.sv" \
    "$root/rtl/smi_apb_regs.sv" "$root/rtl/smi_cdc.sv" > "$out/build.log" 2>&1 \
    || { grep -i "%error" "$out/build.log" | head; fail "build"; }

# Sweep every set of late signals
echo "crossing: running every set of late synchronizer outputs"
"$out/obj/crossing" "$@" > "$out/crossing.log" 2>&1 || true
grep "^crossing:" "$out/crossing.log"
grep "^ERROR" "$out/crossing.log" | head -20
grep -q "^CROSSING PASS" "$out/crossing.log" || fail "see $out/crossing.log"
echo "CROSSING PASS"
