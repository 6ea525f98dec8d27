#!/bin/sh
# clk_core skew at every corner
set -eu
cd "$(dirname "$0")/.."
command -v openroad >/dev/null 2>&1 || { echo "SKEW FAIL: openroad is not installed"; exit 1; }

# Pick the latest database after the tree unless one is given
database="${1:-}"
if [ -z "$database" ]; then
    for stage in 6_final 4_cts; do
        if [ -f build/flow/$stage.odb ]; then
            database=build/flow/$stage.odb
            break
        fi
    done
fi
[ -n "$database" ] && [ -f "$database" ] || { echo "SKEW FAIL: no database ${database:-after the tree in build/flow}"; exit 1; }
[ -f build/platform/platform.tcl ] || { echo "SKEW FAIL: no build/platform/platform.tcl"; exit 1; }
limit="${2:-80}"
out="${SKEW_OUT:-build/skew}"
mkdir -p "$out"
echo "skew: $database against $limit ps, logs in $out"

# Run one openroad session a corner, so that corners never mix
failed=0
summary=""
for corner in SS TT FF; do
    echo "skew: corner $corner"
    status=0
    SKEW_DATABASE="$database" SKEW_CORNER=$corner SKEW_LIMIT_PS="$limit" \
        openroad -exit -no_splash -threads "${NUM_THREADS:-4}" scripts/clock_skew.tcl > "$out/$corner.log" 2>&1 || status=$?
    grep -E "^(skew:|$corner |corner |SKEW)" "$out/$corner.log" || true
    verdict=$(grep "^SKEW " "$out/$corner.log" | tail -1)
    case "$verdict" in
        "SKEW PASS $corner "*) [ $status -eq 0 ] || failed=1 ;;
        "SKEW FAIL"*) failed=1 ;;
        *) failed=1; verdict="SKEW FAIL $corner: no result, openroad exit status $status" ;;
    esac
    summary="$summary$verdict
"
done

# Summarize
printf "%s" "$summary"
if [ $failed -eq 0 ]; then
    echo "SKEW PASS"
else
    echo "SKEW FAIL"
    exit 1
fi
