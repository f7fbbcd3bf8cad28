#!/usr/bin/env bash
# Usage: scripts/review/run.sh
# Runs the bench tests that tests/review_expected.txt lists and holds each to its listed outcome.
# A line gives the test, pass or fail, and for a fail an extended regular expression that every
# ERROR line of the run must match. EXPECTED names another list, EXPECTED_EDIT a sed script applied
# to a copy of it, and RTL_EDIT a sed script applied to a copy of the RTL (the broken cases under
# tests/cases). TB_JOBS sets the threads of the build and how many runs go in parallel. A test of
# another bench top is listed as top:test, for example mcs_phase_tb:review_e5_batch.
set -uo pipefail
cd "$(dirname "$0")/../.."
expected=${EXPECTED:-tests/review_expected.txt}
out=${TB_OUT:-build/review}
if [ -n "${RTL_EDIT:-}" ]; then
    out=${out}_$(basename "$RTL_EDIT" .sed)
fi
jobs=${TB_JOBS:-2}
export TB_OUT=$out TB_JOBS=$jobs TB_OPT=${TB_OPT:--O0} TB_TIMEOUT=${TB_TIMEOUT:-600}
mkdir -p "$out"
[ -f "$expected" ] || { echo "review tests FAIL: $expected is missing"; exit 1; }

if [ -n "${EXPECTED_EDIT:-}" ]; then
    sed -f "$EXPECTED_EDIT" "$expected" > "$out/expected.txt"
    if cmp -s "$expected" "$out/expected.txt"; then
        echo "review tests FAIL: $EXPECTED_EDIT changes nothing"
        exit 1
    fi
    expected=$out/expected.txt
fi
entries=($(awk 'NF { print $1 }' "$expected"))
[ ${#entries[@]} -gt 0 ] || { echo "review tests FAIL: $expected lists no test"; exit 1; }

# RUNS
# The first test of each bench top builds that bench, and the others run TB_JOBS at a time.
declare -A built
tests=()
for entry in "${entries[@]}"; do
    test=${entry#*:}
    tests+=("$test")
    rm -f "$out/$test.log"
done
pending=()
for entry in "${entries[@]}"; do
    top=habanera_mcs_tb
    [ "$entry" = "${entry#*:}" ] || top=${entry%%:*}
    if [ -z "${built[$top]:-}" ]; then
        built[$top]=1
        TB_TOP=$top tb/run.sh "${entry#*:}" > "$out/build_$top.txt" 2>&1 \
            || { cat "$out/build_$top.txt"; echo "review tests FAIL: bench build of $top"; exit 1; }
    else
        pending+=("$top:${entry#*:}")
    fi
done
pids=()
for ((group = 0; group < jobs; group++)); do
    (
        for ((k = group; k < ${#pending[@]}; k += jobs)); do
            TB_TOP=${pending[k]%%:*} tb/run.sh "${pending[k]#*:}"
        done
    ) > "$out/runs_$((group + 1)).txt" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# OUTCOMES
# A run that ends before its summary line (crash, time-out, watchdog or error limit) has no outcome.
mismatches=0
printf '%-10s %-8s %-10s %s\n' test expected outcome figures
while read -r entry want errors; do
    [ -n "$entry" ] || continue
    test=${entry#*:}
    log=$out/$test.log
    got="no verdict"
    note=""
    if [ -f "$log" ]; then
        verdict=$(grep -v '^- ' "$log" | tail -n 1)
        if grep -q "^test $test: " "$log"; then
            if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' "$log"; then
                got=pass
            elif [ "$verdict" = "BENCH FAIL" ] && grep -q '^ERROR' "$log"; then
                got=fail
            fi
        fi
        [ "$got" = "no verdict" ] && note="last line: $verdict"
    else
        note="no log"
    fi
    if [ "$got" = fail ] && [ "$want" = fail ]; then
        if [ -z "$errors" ]; then
            note="no error pattern listed"
            got="fail, unlisted"
        elif grep '^ERROR' "$log" | grep -Evq -- "$errors"; then
            note="other error: $(grep '^ERROR' "$log" | grep -Ev -- "$errors" | head -n 1)"
            got="fail, unlisted"
        fi
    fi
    figures=""
    [ -f "$log" ] && figures=$(grep -h '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    printf '%-10s %-8s %-10s %s\n' "$test" "$want" "$got" "$figures"
    if [ "$got" != "$want" ]; then
        mismatches=$((mismatches + 1))
        echo "  $test: expected $want, got $got${note:+ ($note)}"
        if [ "$got" = fail ] || [ "$got" = "fail, unlisted" ]; then
            grep '^ERROR' "$log" | head -n 3 | sed 's/^/    /'
        fi
    fi
done < "$expected"

if [ $mismatches -gt 0 ]; then
    echo "review tests FAIL: $mismatches of ${#tests[@]} outcomes differ from $expected"
    exit 1
fi
echo "review tests PASS: all ${#tests[@]} outcomes as listed in $expected"
