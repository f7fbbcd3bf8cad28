#!/usr/bin/env bash
# Usage: scripts/hold_buffers/run.sh [STAGE ...]   (default 7_cts 8_global_route 9_eco)
# BUILD names another build folder, which is only read, and EDIT a Tcl file that edits each
# stage's database before the count (the broken case under tests/cases).
set -euo pipefail
cd "$(dirname "$0")/../.."
level=${LEVEL:-mcs_channel}
dir=${BUILD:-build}/$level
out=${OUT:-build/hold_buffers}/$level
edit=${EDIT:-}
[ -n "$edit" ] && out=${out}_$(basename "$edit" .tcl)
stages=("$@")
[ ${#stages[@]} -gt 0 ] || stages=(7_cts 8_global_route 9_eco)
export FLOW_DIR=flow SDC_FILE=constraints/$level.func.sdc
command -v openroad >/dev/null || { echo "hold_buffers FAIL: openroad is missing"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# STAGES
for stage in "${stages[@]}"; do
    spef=
    case $stage in
        7_cts) before=6_place ;;
        8_global_route) before=7_cts ;;
        9_eco)
            # The ECO stage writes no SPEF when it has nothing to repair, and its database is then
            # the routed one.
            before=9_route
            spef=$dir/9_eco.spef
            [ -f "$spef" ] || spef=$dir/9_route.spef
            ;;
        *) echo "hold_buffers FAIL: no earlier stage known for $stage"; exit 1 ;;
    esac
    for file in "$dir/$stage.odb" "$dir/$before.odb" $spef; do
        [ -s "$file" ] || { echo "hold_buffers FAIL: $file is missing or empty"; exit 1; }
    done
    LEVEL=$level STAGE=$stage ODB=$dir/$stage.odb BEFORE=$dir/$before.odb SPEF=$spef EDIT=$edit OUT=$out/$stage \
        openroad -no_init -no_splash -threads 1 -exit scripts/hold_buffers/classify.tcl > "$out/$stage.log" 2>&1 \
        || { tail -5 "$out/$stage.log"; echo "hold_buffers FAIL: $stage"; exit 1; }
    [ -s "$out/$stage.summary" ] || { tail -5 "$out/$stage.log"; echo "hold_buffers FAIL: no summary of $stage"; exit 1; }

    # The resizer's own count, for comparison with the buffers that are left in the database.
    inserted=$(grep -o 'Inserted [0-9]* hold buffers' "$dir/logs/$stage.log" 2>/dev/null | awk '{sum += $2} END {print sum + 0}')
    echo "stage log: $inserted hold buffers inserted" >> "$out/$stage.summary"
    cat "$out/$stage.summary"
done
echo "hold_buffers PASS: ${stages[*]}"
