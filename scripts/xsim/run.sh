#!/usr/bin/env bash
# Usage: scripts/xsim/run.sh reset|power [synth|final]
# The netlists are those of synthesis or of the final databases. TOP_NETLIST and CHAN_NETLIST
# override them, and GLS_DIR moves the results from build/gls. NETLIST_EDIT may name a sed script
# that is applied to a copy of the top netlist (the broken cases under tests/cases).
set -euo pipefail
cd "$(dirname "$0")/../.."
test=${1:?test}
stage=${2:-synth}
case $test in
    reset|power) ;;
    *) echo "unknown test $test"; exit 2 ;;
esac
case $stage in
    synth) netlist=1_synth.v; out=${GLS_DIR:-build/gls}/${test}_xsim ;;
    final) netlist=10_final.v; out=${GLS_DIR:-build/gls}/${test}_xsim_final ;;
    *) echo "unknown netlist stage $stage"; exit 2 ;;
esac
top=${TOP_NETLIST:-build/habanera_mcs/$netlist}
chan=${CHAN_NETLIST:-build/mcs_channel/$netlist}
if [ -n "${NETLIST_EDIT:-}" ]; then
    out=${out}_$(basename "$NETLIST_EDIT" .sed)
fi
mkdir -p "$out"
for netlist in "$top" "$chan"; do
    [ -f "$netlist" ] || { echo "${test}_xsim FAIL: $netlist is missing"; exit 1; }
done

if [ -n "${NETLIST_EDIT:-}" ]; then
    sed -f "$NETLIST_EDIT" "$top" > "$out/habanera_mcs.v"
    if cmp -s "$top" "$out/habanera_mcs.v"; then
        echo "${test}_xsim FAIL: $NETLIST_EDIT changes nothing"
        exit 1
    fi
    top=$out/habanera_mcs.v
fi

# SIMULATION
# Specify blocks are ignored, so every cell has zero delay except the flops of the alias library.
# Tap, fill and decap cells of a final netlist get empty models there. The power run also reads
# the clamps and the partition's state elements from the netlists.
scripts/xsim/cell_alias.py "$out/cells.v" "$top" "$chan"
if [ "$test" = power ]; then
    scripts/xsim/power_hooks.py "$out/power_hooks.vh" "$top" "$chan" || { echo "power_xsim FAIL: clamps or state elements not found"; exit 1; }
fi
models=()
for file in "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
    models+=(-l "$file")
done
iverilog -g2012 -gno-specify -I "$out" -s "${test}_tb" -o "$out/$test.vvp" "scripts/xsim/${test}_tb.v" "$out/cells.v" "$top" "$chan" \
    rtl/sim/fakeregfile_128x64.v "${models[@]}" > "$out/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$out/compile.log" | tail -20; echo "${test}_xsim FAIL: compile"; exit 1; }
vvp -n "$out/$test.vvp" | tee "$out/$test.log"
grep -q "^${test}_xsim PASS" "$out/$test.log"
