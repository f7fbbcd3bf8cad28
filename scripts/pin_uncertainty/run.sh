#!/usr/bin/env bash
# Runs scripts/pin_uncertainty/check.tcl in each mode on the top's final database (STAGE names
# another). SDC_EDIT names a sed script for a copy of each mode's SDC (the broken cases under
# tests/cases).
set -uo pipefail
cd "$(dirname "$0")/../.."
export FLOW_DIR=flow BUILD_DIR=build/habanera_mcs LIMITS=signoff/habanera_mcs.limits.toml
stage=${STAGE:-10_final}
for file in "$BUILD_DIR/$stage.odb" build/mcs_channel/views/mcs_channel_slow.lib \
    build/mcs_channel/views/mcs_channel_fast.lib "$LIMITS"; do
    [ -s "$file" ] || { echo "pin_uncertainty FAIL: $file is missing or empty"; exit 1; }
done
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0
for mode in func shift; do
    sdc=constraints/habanera_mcs.$mode.sdc
    [ -f "$sdc" ] || { echo "pin_uncertainty FAIL: no SDC for mode $mode"; exit 1; }
    if [ -n "${SDC_EDIT:-}" ]; then
        copy=$scratch/$mode.sdc
        sed -f "$SDC_EDIT" "$sdc" > "$copy"
        if cmp -s "$sdc" "$copy"; then
            echo "pin_uncertainty FAIL: $SDC_EDIT changes nothing in $sdc"
            exit 1
        fi
        sdc=$copy
    fi
    out=$(MODE=$mode SDC_FILE=$sdc STAGE=$stage ${OPENROAD:-openroad} -no_init -threads "${NUM_CORES:-4}" \
        -exit scripts/pin_uncertainty/check.tcl 2>&1)
    status=$?
    echo "$out" > "$scratch/$mode.log"
    grep '^pin_uncertainty' "$scratch/$mode.log"
    if [ "$status" -ne 0 ]; then
        grep -q '^pin_uncertainty FAIL' "$scratch/$mode.log" || tail -20 "$scratch/$mode.log"
        echo "pin_uncertainty FAIL: mode $mode exited with $status"
        failed=1
    fi
done
[ "$failed" -eq 0 ] && echo "pin_uncertainty PASS"
exit "$failed"
