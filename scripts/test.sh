#!/usr/bin/env bash
# Usage: scripts/test.sh [NUM_CORES]
set -uo pipefail
cd "$(dirname "$0")/.."
cores=${1:-8}
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED in $(( $(date +%s) - start )) s"
    fi
}

# FUNCTION, BOTH LEVELS
step top-bench signoff run signoff/habanera_mcs.toml --only lock,design,bench,coverage,mutants -j "$cores" --out build/signoff/ci_top
step chan-bench signoff run signoff/mcs_channel.toml --only lock,design,bench,coverage,mutants -j "$cores" --out build/signoff/ci_chan
step sram-model make -C tests/sram_model
step review-tests env TB_JOBS="$cores" make review-tests

# PARTITION THROUGH GLOBAL PLACEMENT
step chan-global-place make chan-global-place NUM_CORES="$cores"
step chan-floorplan-check env LEVEL=mcs_channel ODB=build/mcs_channel/5_global_place.odb \
    openroad -no_splash -exit scripts/check_floorplan.tcl
step chan-early signoff run signoff/mcs_channel.toml --early build/mcs_channel/5_global_place.odb -j "$cores" \
    --out build/signoff/ci_chan_early

# TOP CONSTRAINTS ON ITS NETLIST
step top-synth make top-synth NUM_CORES="$cores"
step top-early signoff run signoff/habanera_mcs.toml --early build/habanera_mcs/1_synth.v -j "$cores" \
    --out build/signoff/ci_top_early

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
