#!/usr/bin/env bash
# Usage: scripts/handoff/run.sh [all|check]
set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=${FLOW_DIR:-flow}
step=${1:-all}
out=${OUT:-build/handoff}
work=${WORK:-build/handoff_work}
python=${PYTHON_EXE:-python3}
checks=${CHECKS:-sdc upf views}
jobs=${JOBS:-2}
time_limit=${TIME_LIMIT:-1800}
levels="mcs_channel habanera_mcs"
modes="func shift"
corners="slow typical fast"

fail() {
    echo "handoff FAIL: $*"
    exit 1
}

case $step in
    all|check) ;;
    *) fail "unknown step '$step', expected all or check" ;;
esac
for tool in openroad sta tclsh timeout sed sha256sum "$python"; do
    command -v "$tool" >/dev/null || fail "$tool is missing"
done

# Runs one command in the background, at most JOBS at a time, and records its exit status.
running=0
session() {
    local status_file=$1
    shift
    { timeout "$time_limit" "$@" && echo 0 || echo $?; } > "$status_file" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n || true
        running=$((running - 1))
    fi
}

if [ "$step" = all ]; then
    # INPUTS
    # Only finished results are read, and no stage of the flow is started. A view older than its
    # level's final database, or a top older than the partition views it was built on, stops here.
    for level in $levels; do
        dir=build/$level
        [ -s "$dir/10_final.odb" ] || fail "$dir/10_final.odb is missing or empty; build it with make chan-final top-final"
        for file in 10_final.gds 10_final.v 10_final_power.v 10_final.spef views/$level.lef \
            views/${level}_slow.lib views/${level}_typical.lib views/${level}_fast.lib; do
            [ -s "$dir/$file" ] || fail "$dir/$file is missing or empty"
            [ "$dir/$file" -ot "$dir/10_final.odb" ] && fail "$dir/$file is older than $dir/10_final.odb"
        done
    done
    for file in 10_final.gds views/mcs_channel.lef views/mcs_channel_slow.lib views/mcs_channel_typical.lib \
        views/mcs_channel_fast.lib; do
        [ build/habanera_mcs/10_final.odb -ot "build/mcs_channel/$file" ] \
            && fail "build/mcs_channel/$file is newer than the top's final database"
    done

    # The constraints must be those that the databases were built with. An SDC with changes that
    # are not committed, or whose last commit is later than its level's final database, stops here.
    command -v git >/dev/null || fail "git is missing"
    for level in $levels; do
        built=$(stat -c %Y "build/$level/10_final.odb")
        for mode in $modes; do
            sdc=constraints/$level.$mode.sdc
            git diff --quiet HEAD -- "$sdc" || fail "$sdc has changes that are not committed"
            changed=$(git log -1 --format=%ct -- "$sdc")
            [ -n "$changed" ] || fail "$sdc has no commit"
            [ "$changed" -le "$built" ] \
                || fail "$sdc was changed by commit $(git log -1 --format=%h -- "$sdc") after build/$level/10_final.odb was written"
        done
    done

    # VIEWS
    rm -rf "$out" "$work"
    mkdir -p "$out" "$work"
    for level in $levels; do
        dir=build/$level
        cp "$dir/10_final.gds" "$out/$level.gds"
        cp "$dir/10_final.v" "$out/$level.v"
        cp "$dir/10_final_power.v" "$out/$level.pg.v"
        cp "$dir/10_final.spef" "$out/$level.spef"
        cp "$dir/views/$level.lef" "$out/$level.lef"
        for corner in $corners; do
            cp "$dir/views/${level}_$corner.lib" "$out/${level}_$corner.lib"
        done
    done
    cp upf/habanera_mcs.upf "$out/habanera_mcs.upf"

    # The constraints are resolved on copies of the databases, so that a stage of the flow that
    # rewrites the final results meanwhile cannot mix two runs.
    for level in $levels; do
        cp "build/$level/10_final.odb" "$work/$level.odb"
    done

    # CONSTRAINTS
    # One openroad session for each level and mode.
    for level in $levels; do
        for mode in $modes; do
            folder=$work/sdc/$level.$mode
            mkdir -p "$folder"
            echo "handoff: resolving constraints/$level.$mode.sdc"
            session "$folder/status" env LEVEL="$level" MODE="$mode" ODB="$work/$level.odb" VIEWS="$out" OUT="$folder" \
                SDC="$out/$level.$mode.sdc" \
                sh -c 'exec openroad -no_splash -no_init -threads 1 -exit scripts/handoff/write_sdc.tcl > "$OUT/write_sdc.log" 2>&1'
        done
    done
    wait
    running=0
    for level in $levels; do
        for mode in $modes; do
            folder=$work/sdc/$level.$mode
            status=$(cat "$folder/status" 2>/dev/null || echo missing)
            if [ "$status" != 0 ]; then
                tail -20 "$folder/write_sdc.log" || true
                fail "resolving $level.$mode.sdc ended with status $status, see $folder/write_sdc.log"
            fi
            grep '^SLACK' "$folder/write_sdc.log"
            rm -rf "$folder/liberty"
        done
    done

    rm -f "$work"/*.odb
    (cd "$out" && sha256sum -- *) > "$work/SHA256SUMS"
    mv "$work/SHA256SUMS" "$out/SHA256SUMS"
fi

# CHECKS
# VIEW_EDIT names a sed script for one view, VIEW, of a copy of the hand-off, on which the checks then
# run. The broken cases in tests/cases use it.
views=$out
reports=$work/check
if [ -n "${VIEW_EDIT:-}" ]; then
    [ -n "${VIEW:-}" ] || fail "VIEW_EDIT needs VIEW, the file it edits"
    [ -s "$out/$VIEW" ] || fail "$out/$VIEW is missing"
    views=$work/cases/$(basename "$VIEW_EDIT" .sed)
    reports=$views.check
    rm -rf "$views"
    mkdir -p "$views"
    for file in "$out"/*; do ln -s "$(realpath "$file")" "$views/"; done
    rm "$views/$VIEW"
    sed -f "$VIEW_EDIT" "$out/$VIEW" > "$views/$VIEW"
    cmp -s "$out/$VIEW" "$views/$VIEW" && fail "$VIEW_EDIT changes nothing in $VIEW"
    echo "handoff: checking a copy with $VIEW edited by $VIEW_EDIT"
fi

failed=""
for check in $checks; do
    case $check in
        sdc)
            # Each resolved SDC is read in sta against the hand-off netlist and SPEF.
            for level in $levels; do
                for mode in $modes; do
                    folder=$reports/$level.$mode
                    rm -rf "$folder"
                    mkdir -p "$folder"
                    echo "handoff: reading $level.$mode.sdc in sta"
                    session "$folder/status" env LEVEL="$level" MODE="$mode" VIEWS="$views" OUT="$folder" \
                        EXPECTED="$work/sdc/$level.$mode/slack.txt" EXPECTED_SETUP="$work/sdc/$level.$mode/check_setup.txt" \
                        sh -c 'exec sta -no_splash -exit scripts/handoff/check_sdc.tcl > "$OUT/check_sdc.log" 2>&1'
                done
            done
            wait
            running=0
            for level in $levels; do
                for mode in $modes; do
                    folder=$reports/$level.$mode
                    grep -E '^(FAIL|slack|read|as the|RESULT)' "$folder/check_sdc.log" | head -40 || true
                    status=$(cat "$folder/status" 2>/dev/null || echo missing)
                    if [ "$status" != 0 ] || ! grep -q '^RESULT PASS' "$folder/check_sdc.log"; then
                        failed="$failed sdc/$level.$mode"
                    fi
                    rm -rf "$folder/liberty"
                done
            done
            ;;
        upf)
            tclsh scripts/handoff/check_upf.tcl "$views/habanera_mcs.upf" "$views/habanera_mcs.pg.v" || failed="$failed upf"
            ;;
        views)
            "$python" scripts/handoff/check_views.py "$views" || failed="$failed views"
            ;;
        *)
            fail "unknown check '$check'"
            ;;
    esac
done

if [ -n "$failed" ]; then
    echo "handoff FAIL:$failed"
    exit 1
fi
echo "handoff PASS: $views"
