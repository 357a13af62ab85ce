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

# The simulations run beside the flow: together they take about 9 minutes
# of the 27 that the steps took one after another (clean clone, 15 cores).
# Each runs in its own folder, and its result is counted when it ends.
background() {
    local name=$1
    shift
    ( step "$name" "$@" > "build/ci/$name.result"; ) &
}
background function signoff_step signoff/tlr.toml --only lock,design,bench,mutants,coverage,faults --out build/signoff/tlr.function
background xcheck bash tests/xcheck.sh
background window_depths bash tests/window_depths.sh
background crc_equivalence make crc-equivalence

step flow make ci-flow NUM_CORES=8
step early signoff_step signoff/tlr.toml --early build/tlr/global_place.odb
step floorplan openroad -no_init -no_splash -exit -threads 4 tests/floorplan_check.tcl

wait
for name in function xcheck window_depths crc_equivalence; do
    result=$(cat "build/ci/$name.result" 2>/dev/null)
    case "$result" in
        PASS*) passed=$((passed + 1)); echo "$result" | head -1 ;;
        *) failed=$((failed + 1)); echo "FAIL  $name (no result)"; echo "$result" ;;
    esac
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
