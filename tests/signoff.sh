#!/bin/bash
# Full sign-off: every flow stage to GDS, the hand-off views, the sign-off
# command and our own scripts
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_run
export NUM_CORES=${NUM_CORES:-8}
threads=$NUM_CORES
passed=0
failed=0
started=$(date +%s)

step() {
    local name=$1
    shift
    local log=build/signoff_run/$name.log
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

# SIGNOFF OPEN passes the step: every failure is then listed in
# signoff/pending, and the run stays not signed off.
signoff_step() {
    signoff run "$@" | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

# flow
step flow make finish NUM_CORES=$threads
if [ ! -f build/tlr/final.gds ]; then
    echo "signoff: no GDS, nothing to judge"
    exit 1
fi

# The shift simulation runs on one core beside the sign-off command.
bash tests/scan_shift.sh build/tlr/final.odb build/tlr/scan_chains.txt > build/signoff_run/scan_shift.log 2>&1 &
shift_job=$!

# The hand-off views are written and read back before the sign-off
# command, whose rebuilt check compares them with the committed ones.
step handoff make handoff NUM_CORES=$threads

# The scripts that read only the final database run one after another
# beside the sign-off command; their verdicts are counted after it.
(
    step xcheck bash tests/xcheck.sh
    step clock_skew openroad -no_init -no_splash -exit tests/clock_skew.tcl
    step slvt_share make slvt-share
    step utilization make utilization
) > build/signoff_run/beside.txt 2>&1 &
beside_job=$!

# The run's main figures go to runs/signoff.csv, which the record check of
# the next run compares with.
step signoff signoff_step signoff/tlr.toml -j $threads --record

# These read the power table that the sign-off run wrote.
wait $beside_job
cat build/signoff_run/beside.txt
passed=$((passed + $(grep -c '^PASS ' build/signoff_run/beside.txt)))
failed=$((failed + $(grep -c '^FAIL ' build/signoff_run/beside.txt)))
if [ "$(grep -cE '^(PASS|FAIL) ' build/signoff_run/beside.txt)" -ne 4 ]; then
    failed=$((failed + 1))
    echo "FAIL  beside: four verdicts expected in build/signoff_run/beside.txt"
fi
step macro_power make macro-power
step ir make ir
step own_faults make own-faults

if wait $shift_job; then
    passed=$((passed + 1))
    echo "PASS  scan_shift"
else
    failed=$((failed + 1))
    echo "FAIL  scan_shift, see build/signoff_run/scan_shift.log"
    tail -20 build/signoff_run/scan_shift.log
fi

echo "signoff: $passed passed, $failed failed, $(( $(date +%s) - started )) s"
[ "$failed" -eq 0 ]
