#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=flow
chan_dir=${CHAN_DIR:-build/mcs_channel}
top_dir=${TOP_DIR:-build/habanera_mcs}
out=${OUT:-build/size}
time_limit=${TIME_LIMIT:-1800}
RTL_FILES=${RTL_FILES:-$(find rtl -name '*.sv' -not -path 'rtl/sim/*' | sort | tr '\n' ' ')}
export RTL_FILES

# INPUTS
for tool in yosys openroad timeout python3; do
    command -v "$tool" >/dev/null || { echo "size FAIL: $tool is missing"; exit 1; }
done
databases="mcs_channel/5_global_place mcs_channel/6_place mcs_channel/7_cts mcs_channel/8_global_route
    mcs_channel/10_final habanera_mcs/6_place habanera_mcs/7_cts habanera_mcs/8_global_route habanera_mcs/10_final"
for database in $databases; do
    case $database in
        mcs_channel/*) file=$chan_dir/${database#*/}.odb ;;
        habanera_mcs/*) file=$top_dir/${database#*/}.odb ;;
    esac
    [ -s "$file" ] || { echo "size FAIL: $file is missing or empty"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# SYNTHESIS BY UNIT
# Both levels at once, one process each.
failed=0
pids=""
for level in mcs_channel habanera_mcs; do
    LEVEL=$level OUT=$out timeout "$time_limit" yosys -c scripts/measures/unit_synth.tcl > "$out/${level}_synth.log" 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid" || failed=1
done
if [ "$failed" -ne 0 ]; then
    tail -20 "$out"/*_synth.log
    echo "size FAIL: unit synthesis"
    exit 1
fi

# CELLS BY ORIGIN
# Two databases at a time, each read in a session of its own.
run_origin() {
    local database=$1 file=$2 edit=$3
    ODB=$file OUT=$out TAG=${database/\//.} EDIT=$edit timeout "$time_limit" \
        openroad -no_init -no_splash -threads 1 -exit scripts/measures/cell_origin.tcl \
        > "$out/${database/\//.}.log" 2>&1
}
pids=""
for database in $databases; do
    case $database in
        mcs_channel/*) file=$chan_dir/${database#*/}.odb edit=${CHAN_EDIT:-} ;;
        habanera_mcs/*) file=$top_dir/${database#*/}.odb edit=${TOP_EDIT:-} ;;
    esac
    run_origin "$database" "$file" "$edit" &
    pids="$pids $!"
    if [ "$(jobs -rp | wc -l)" -ge 2 ]; then
        wait -n || failed=1
    fi
done
wait || failed=1
for database in $databases; do
    if [ ! -s "$out/${database/\//.}.origin" ]; then
        tail -5 "$out/${database/\//.}.log"
        echo "$database: no counts" >> "$out/failures.txt"
        failed=1
    elif grep -q "of no known origin" "$out/${database/\//.}.log"; then
        grep "of no known origin" "$out/${database/\//.}.log" >> "$out/failures.txt"
        failed=1
    fi
done

# TABLES
python3 scripts/measures/size_table.py "$out" "$chan_dir/reports/synth_stat.txt" "$top_dir/reports/synth_stat.txt" \
    > "$out/size_table.rst" || failed=1
cat "$out/size_table.rst"
if [ "$failed" -ne 0 ]; then
    cat "$out/failures.txt" 2>/dev/null || true
    echo "size FAIL"
    exit 1
fi
echo "size PASS"
