#!/usr/bin/env bash
# Usage: scripts/review/run.sh
# Runs the bench tests that tests/review_expected.txt lists and holds each to its listed outcome.
# A line gives the test, pass or fail, and for a fail an extended regular expression that every
# ERROR line of the run must match. EXPECTED names another list, EXPECTED_EDIT a sed script applied
# to a copy of it, and RTL_EDIT a sed script applied to a copy of the RTL (the broken cases under
# tests/cases). TB_JOBS sets the threads of the build and how many runs go in parallel.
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
tests=($(awk 'NF { print $1 }' "$expected"))
[ ${#tests[@]} -gt 0 ] || { echo "review tests FAIL: $expected lists no test"; exit 1; }

# RUNS
# The first test builds the bench, and the others run TB_JOBS at a time.
for test in "${tests[@]}"; do
    rm -f "$out/$test.log"
done
tb/run.sh "${tests[0]}" > "$out/runs_0.txt" 2>&1 || { cat "$out/runs_0.txt"; echo "review tests FAIL: bench build"; exit 1; }
pids=()
for ((group = 0; group < jobs; group++)); do
    list=()
    for ((k = 1 + group; k < ${#tests[@]}; k += jobs)); do
        list+=("${tests[k]}")
    done
    if [ ${#list[@]} -gt 0 ]; then
        tb/run.sh "${list[@]}" > "$out/runs_$((group + 1)).txt" 2>&1 &
        pids+=($!)
    fi
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# OUTCOMES
# A run that ends before its summary line (crash, time-out, watchdog or error limit) has no outcome.
mismatches=0
printf '%-10s %-8s %-10s %s\n' test expected outcome figures
while read -r test want errors; do
    [ -n "$test" ] || continue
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
