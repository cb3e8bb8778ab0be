#!/usr/bin/env bash
# Checks run by make ci
set -u
cd "$(dirname "$0")/.."

config=signoff/lichen_chip.toml
placed=build/flow/3_place.odb
passed=0
failed=0
failures=()

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "==== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "==== $name FAILED ($((SECONDS - start)) s)"
    fi
}

run_step function signoff run -j 4 "$config" --only lock,design,bench
# The summary generator must stop on damaged copies of that run's report.
run_step summary python3 tests/faults/run_summary_faults.py build/signoff/lichen_chip/report.json

# Coverage and mutants each get their own folder, because a run empties its folder.
run_step coverage signoff run -j 4 "$config" --only coverage --out build/ci/coverage
run_step mutants signoff run -j 4 "$config" --only mutants --out build/ci/mutants

run_step flow make --no-print-directory ci-flow
run_step repeat make --no-print-directory check-repeat
run_step stage-repeat make --no-print-directory check-stage-repeat
run_step early signoff run -j 4 "$config" --early "$placed"
run_step floorplan make --no-print-directory check-floorplan
run_step xprop bash scripts/xprop_check.sh
run_step mbist-faults bash scripts/mbist_faults.sh
run_step reset-skew bash scripts/reset_skew.sh

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
