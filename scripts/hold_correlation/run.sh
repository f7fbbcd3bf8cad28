#!/bin/bash
# Compares hold at FF on the top's global-route database (global router's parasitic estimate)
# with its routed database (extracted SPEF), endpoint by endpoint. A study, not a check: it reads
# build/habanera_mcs and never starts a stage of the flow. Results go to build/hold_correlation.
set -euo pipefail
cd "$(dirname "$0")/../.."
top=build/habanera_mcs
out=build/hold_correlation
for input in $top/8_global_route.odb $top/9_route.odb $top/9_route.spef \
    build/mcs_channel/views/mcs_channel_fast.lib build/mcs_channel/views/mcs_channel_slow.lib; do
    [ -s "$input" ] || { echo "missing $input" >&2; exit 1; }
done
mkdir -p $out
export FLOW_DIR=flow SDC_FILE=constraints/habanera_mcs.func.sdc BUILD_DIR=$top
export SLACK_MAX=${SLACK_MAX:-35} COUNT=${COUNT:-12}
threads=${NUM_CORES:-4}
ODB=$top/9_route.odb SPEF=$top/9_route.spef OUT=$out/route ENDPOINTS= \
    ${OPENROAD:-openroad} -no_init -threads $threads -exit scripts/hold_correlation/report.tcl > $out/route.log 2>&1 \
    || { tail -20 $out/route.log; exit 1; }
grep '^@@ENDPOINT ' $out/route.rpt | cut -d' ' -f2- > $out/endpoints.txt
ODB=$top/8_global_route.odb SPEF= OUT=$out/global_route ENDPOINTS=$out/endpoints.txt \
    ${OPENROAD:-openroad} -no_init -threads $threads -exit scripts/hold_correlation/report.tcl > $out/global_route.log 2>&1 \
    || { tail -20 $out/global_route.log; exit 1; }
${PYTHON_EXE:-python3} scripts/hold_correlation/compare.py --global-route $out/global_route --route $out/route \
    | tee $out/summary.txt
