#!/usr/bin/env bash
# Usage: scripts/scan_shift/run.sh mcs_channel|habanera_mcs
# CHAN_EDIT and TOP_EDIT may name a Tcl file that edits that level's database before its netlist
# is written (the broken cases under tests/cases). CHAN_STAGE and TOP_STAGE name the stage whose
# database is read. The partition's chains are stitched again after its clock tree, so its
# default is 7_cts.
set -euo pipefail
cd "$(dirname "$0")/../.."
level=${1:?level}
case $level in
    mcs_channel) width=4; define= ;;
    habanera_mcs) width=36; define=-DTOP_LEVEL ;;
    *) echo "unknown level $level"; exit 2 ;;
esac
out=build/gls/scan_$level
for edit in ${CHAN_EDIT:-} ${TOP_EDIT:-}; do
    out=${out}_$(basename "$edit" .tcl)
done
mkdir -p "$out"

# STITCHED NETLISTS
write_netlist() {
    local name=$1 edit=$2 stage=$3
    local odb=build/$name/$stage.odb
    [ -f "$odb" ] || { echo "scan_sim FAIL: $odb is missing"; exit 1; }
    ODB=$odb EDIT=$edit NETLIST=$out/$name.v openroad -no_init -no_splash -threads 1 -exit \
        scripts/scan_shift/write_netlist.tcl > "$out/write_$name.log" 2>&1 \
        || { tail -20 "$out/write_$name.log"; echo "scan_sim FAIL: no netlist of $name"; exit 1; }
}
write_netlist mcs_channel "${CHAN_EDIT:-}" "${CHAN_STAGE:-7_cts}"
netlists=("$out/mcs_channel.v")
if [ "$level" = habanera_mcs ]; then
    write_netlist habanera_mcs "${TOP_EDIT:-}" "${TOP_STAGE:-5_global_place}"
    netlists=("$out/habanera_mcs.v" "$out/mcs_channel.v")
fi

# CHAINS FROM THE NETLIST
scripts/scan_shift/chains.py "$level" "$width" "$out/chains" "${netlists[@]}"

# SIMULATION
# Specify blocks are ignored, so every cell has zero delay except the flops of the alias library.
scripts/xsim/cell_alias.py "$out/cells.v" "${netlists[@]}"
models=()
for file in "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
    models+=(-l "$file")
done
iverilog -g2012 -gno-specify $define -I "$out" -s scan_tb -o "$out/scan.vvp" scripts/scan_shift/scan_tb.v \
    "$out/cells.v" "${netlists[@]}" rtl/sim/fakeregfile_128x64.v "${models[@]}" > "$out/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$out/compile.log" | tail -20; echo "scan_sim FAIL: compile"; exit 1; }
vvp -n "$out/scan.vvp" | tee "$out/scan.log"
grep -q '^scan_sim PASS' "$out/scan.log"
