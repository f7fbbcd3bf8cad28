#!/bin/bash
# Usage: scripts/rc_correlation/run.sh [LEVEL]
# Fits the wire resistance and capacitance per layer that a level's placement and global-route
# estimates use to the extraction of its routed database, and compares the estimate with the
# extraction before and after. Reads build/LEVEL, never starts a stage of the flow, and writes
# build/rc_correlation/LEVEL. With WRITE=1 the fitted table replaces flow/LEVEL/rc.tcl.
set -euo pipefail
cd "$(dirname "$0")/../.."
level=${1:-habanera_mcs}
build=build/$level
out=build/rc_correlation/$level
platform=$FLOW_HOME/platforms/asap7/setRC.tcl
inputs="$build/8_global_route.odb $build/9_route.spef $platform"
if [ $level = habanera_mcs ]; then
    inputs="$inputs build/mcs_channel/views/mcs_channel_slow.lib"
fi
for input in $inputs; do
    [ -s "$input" ] || { echo "missing $input" >&2; exit 1; }
done
mkdir -p $out
export FLOW_DIR=flow SDC_FILE=constraints/$level.func.sdc BUILD_DIR=$build LEVEL=$level
threads=${NUM_CORES:-4}

# NETS
ODB=$build/8_global_route.odb SPEF=$build/9_route.spef RC= OUT=$out/nets.csv \
    ${OPENROAD:-openroad} -no_init -threads $threads -exit scripts/rc_correlation/nets.tcl > $out/nets.log 2>&1 \
    || { tail -20 $out/nets.log; exit 1; }
grep '^nets written' $out/nets.log

# FIT
${PYTHON_EXE:-python3} scripts/rc_correlation/fit.py --nets $out/nets.csv --platform $platform \
    --out $out/rc.tcl --source "the global routes and extracted SPEF of $level" | tee $out/fit.txt

# CHECK
# The estimate with the fitted table, read back through the same script.
ODB=$build/8_global_route.odb SPEF=$build/9_route.spef RC=$out/rc.tcl OUT=$out/nets_fitted.csv \
    ${OPENROAD:-openroad} -no_init -threads $threads -exit scripts/rc_correlation/nets.tcl > $out/nets_fitted.log 2>&1 \
    || { tail -20 $out/nets_fitted.log; exit 1; }
${PYTHON_EXE:-python3} scripts/rc_correlation/compare.py $out/nets.csv $out/nets_fitted.csv | tee -a $out/fit.txt

if [ "${WRITE:-}" = 1 ]; then
    cp $out/rc.tcl flow/$level/rc.tcl
    echo "wrote flow/$level/rc.tcl"
fi
