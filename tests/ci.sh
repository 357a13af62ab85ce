#!/bin/bash
# Checks run on every landing: the sign-off command's function checks, the
# project's own simulations, the flow through global placement, the early
# sign-off run on the placed database and the floorplan targets.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($(( $(date +%s) - start )) s), see $log"
        tail -20 "$log"
    fi
}

# A verdict line other than PASS, OPEN or PARTIAL fails the step.
signoff_step() {
    signoff run "$@" | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step function signoff_step signoff/tlr.toml --only lock,design,bench,mutants,coverage
step xcheck bash tests/xcheck.sh
step window_depths bash tests/window_depths.sh
step flow make ci-flow NUM_CORES=8
step early signoff_step signoff/tlr.toml --early build/tlr/global_place.odb
step floorplan openroad -no_init -no_splash -exit -threads 4 tests/floorplan_check.tcl

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
