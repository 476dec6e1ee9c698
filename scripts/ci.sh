#!/usr/bin/env bash
# Privet-EC landing checks
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

# Run one step, keep its log and count it
step() {
    name=$1
    shift
    echo "ci: $name started at $(date +%H:%M:%S)"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name PASS"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAIL, last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# Bench, coverage and mutants on the RTL
step signoff-function signoff run signoff/privet_ec.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function -j 8

# Correlator schedule proof, and the proof failing on a broken schedule
step formal make formal
step formal-fault make formal-fault

# Four-state reset simulation and the model's normalization check on bad inputs
step four-state make four-state
step four-state-fault make four-state-fault
step normalization-fault make normalization-fault

# Read timing of the register port on a read taken at the commit edge
step read-timing-fault make read-timing-fault

# Lane clock gate capture in test mode, and the test failing on the scan enable alone
step lane-gate-capture make lane-gate-capture
step lane-gate-capture-fault make lane-gate-capture-fault

# Equivalence proof of the event subband's load condition, and its bounded check on a bad one
step formal-event-subband make formal-event-subband
step formal-event-subband-fault make formal-event-subband-fault
step formal-square-digits make formal-square-digits
step formal-square-digits-fault make formal-square-digits-fault

# Flow through placement with its own checks and their faults
step flow make ci-flow

# Constraints and taps judged on the placed database
step signoff-early signoff run signoff/privet_ec.toml --early build/flow/7_stitch.odb -j 8

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
