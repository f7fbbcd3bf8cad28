#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_dir=${TOP_DIR:-build/habanera_mcs}
chan_dir=${CHAN_DIR:-build/mcs_channel}
out=${OUT:-build/flat_timing}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}
jobs=${JOBS:-2}
time_limit=${TIME_LIMIT:-5400}
for edit in ${NETLIST_EDIT:-} ${SPEF_EDIT:-}; do
    out=${out}_$(basename "$edit" .sed)
done

# INPUTS
for tool in sta timeout sed python3; do
    command -v "$tool" >/dev/null || { echo "flat_timing FAIL: $tool is missing"; exit 1; }
done
top_netlist=$top_dir/10_final.v
chan_netlist=$chan_dir/10_final.v
top_spef=$top_dir/10_final.spef
chan_spef=$chan_dir/10_final.spef
for file in "$top_netlist" "$chan_netlist" "$top_spef" "$chan_spef"; do
    [ -s "$file" ] || { echo "flat_timing FAIL: $file is missing or empty"; exit 1; }
done
for mode in $modes; do
    [ -f "constraints/habanera_mcs.$mode.sdc" ] || { echo "flat_timing FAIL: no SDC for mode $mode"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# BROKEN CASES
# NETLIST_EDIT and SPEF_EDIT name sed scripts for copies of the top netlist and the partition SPEF.
copy_edited() {
    local edit=$1 file=$2 copy=$3
    sed -f "$edit" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "flat_timing FAIL: $edit changes nothing in $file"
        exit 1
    fi
}
if [ -n "${NETLIST_EDIT:-}" ]; then
    copy_edited "$NETLIST_EDIT" "$top_netlist" "$out/habanera_mcs.v"
    top_netlist=$out/habanera_mcs.v
fi
if [ -n "${SPEF_EDIT:-}" ]; then
    copy_edited "$SPEF_EDIT" "$chan_spef" "$out/mcs_channel.spef"
    chan_spef=$out/mcs_channel.spef
fi

# PARASITICS
# The partition's port nets are joined to the top's nets once, for every session.
mkdir -p "$out/parasitics"
scripts/flat_timing/stitch_spef.py "$top_spef" "$chan_spef" 'u_chan_\d+' "$out/parasitics/habanera_mcs.spef" \
    "$out/parasitics/mcs_channel_inner.spef" > "$out/parasitics/stitch.log" 2>&1 \
    || { cat "$out/parasitics/stitch.log"; echo "flat_timing FAIL: the SPEF files could not be joined"; exit 1; }
cat "$out/parasitics/stitch.log"
top_spef=$out/parasitics/habanera_mcs.spef
chan_spef=$out/parasitics/mcs_channel_inner.spef

# SESSIONS
# One sta session for each mode and corner, at most JOBS at a time.
session() {
    local mode=$1 corner=$2
    local folder=$out/$mode/$corner
    local status=0
    mkdir -p "$folder"
    MODE=$mode CORNER=$corner OUT=$folder TOP_NETLIST=$top_netlist CHAN_NETLIST=$chan_netlist \
        TOP_SPEF=$top_spef CHAN_SPEF=$chan_spef \
        timeout "$time_limit" sta -no_splash -exit scripts/flat_timing/flat_timing.tcl > "$folder/sta.log" 2>&1 \
        || status=$?
    echo "$status" > "$folder/status"
}
running=0
for mode in $modes; do
    for corner in $corners; do
        echo "flat_timing: $mode at $corner"
        session "$mode" "$corner" &
        running=$((running + 1))
        if [ "$running" -ge "$jobs" ]; then
            wait -n || true
            running=$((running - 1))
        fi
    done
done
wait

# RESULTS
failed=0
summary=$out/summary.txt
: > "$summary"
for mode in $modes; do
    for corner in $corners; do
        folder=$out/$mode/$corner
        status=$(cat "$folder/status" 2>/dev/null || echo missing)
        echo "=== $mode $corner" >> "$summary"
        if [ -f "$folder/summary.txt" ]; then
            cat "$folder/summary.txt" >> "$summary"
        else
            grep -E '^(FAIL|Error|Warning 199)' "$folder/sta.log" >> "$summary" || true
        fi
        case $status in
            0) ;;
            124) echo "FAIL time-out after $time_limit s" >> "$summary"; failed=1 ;;
            *) echo "FAIL sta exit status $status, see $folder/sta.log" >> "$summary"; failed=1 ;;
        esac
        if [ "$status" = 0 ] && ! grep -q '^RESULT PASS' "$folder/summary.txt"; then
            echo "FAIL no verdict in $folder/summary.txt" >> "$summary"
            failed=1
        fi
    done
done
cat "$summary"
if [ "$failed" -ne 0 ]; then
    echo "flat_timing FAIL"
    exit 1
fi
echo "flat_timing PASS"
