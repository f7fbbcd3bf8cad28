#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=flow
top_dir=${TOP_DIR:-build/habanera_mcs}
chan_dir=${CHAN_DIR:-build/mcs_channel}
out=${OUT:-build/measures}
time_limit=${TIME_LIMIT:-900}
for edit in ${CHAN_EDIT:-} ${TOP_EDIT:-}; do
    out=${out}_$(basename "$edit" .tcl)
done

# INPUTS
for tool in openroad timeout awk; do
    command -v "$tool" >/dev/null || { echo "measures FAIL: $tool is missing"; exit 1; }
done
for file in "$chan_dir/10_final.odb" "$chan_dir/10_final.spef" "$top_dir/10_final.odb" "$top_dir/10_final.spef" \
    "$chan_dir/views/mcs_channel_slow.lib" "$chan_dir/views/mcs_channel_fast.lib"; do
    [ -s "$file" ] || { echo "measures FAIL: $file is missing or empty"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# SESSIONS
# One openroad session for each level and corner. Counts and pins are taken at the slow corner.
failed=0
for level in mcs_channel habanera_mcs; do
    case $level in
        mcs_channel) dir=$chan_dir; edit=${CHAN_EDIT:-} ;;
        habanera_mcs) dir=$top_dir; edit=${TOP_EDIT:-} ;;
    esac
    for corner in slow fast; do
        status=0
        LEVEL=$level CORNER=$corner OUT=$out ODB=$dir/10_final.odb SPEF=$dir/10_final.spef EDIT=$edit \
            PARTITION_VIEW=$chan_dir/views/mcs_channel_$corner.lib \
            timeout "$time_limit" openroad -no_init -no_splash -threads 1 -exit scripts/measures/measure.tcl \
            > "$out/${level}_$corner.log" 2>&1 || status=$?
        if [ ! -f "$out/${level}_$corner.txt" ]; then
            tail -20 "$out/${level}_$corner.log"
            echo "$level $corner: no figures, openroad exit status $status" >> "$out/failures.txt"
            failed=1
        elif [ "$status" -ne 0 ]; then
            echo "$level $corner: openroad exit status $status" >> "$out/failures.txt"
            failed=1
        fi
    done
done

# REPORT
report=$out/measures.txt
cat "$out"/mcs_channel_slow.txt "$out"/mcs_channel_fast.txt "$out"/habanera_mcs_slow.txt "$out"/habanera_mcs_fast.txt \
    > "$report" 2>/dev/null || true
if [ -f "$out/mcs_channel.cells" ] && [ -f "$out/habanera_mcs.cells" ]; then
    partition=$(cat "$out/mcs_channel.cells")
    top=$(cat "$out/habanera_mcs.cells")
    total=$((top + 8 * partition))
    awk -v total="$total" 'BEGIN { printf "block placed cells %d (top and eight partitions), %+.1f%% from the planned 297897\n", total, 100 * (total - 297897) / 297897 }' \
        >> "$report"
else
    echo "block placed cells: a level's count is missing" >> "$out/failures.txt"
    failed=1
fi
cat "$report"
if [ "$failed" -ne 0 ]; then
    cat "$out/failures.txt"
    echo "measures FAIL"
    exit 1
fi
echo "measures PASS"
