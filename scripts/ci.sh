#!/usr/bin/env bash
# Privet-EC landing checks
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.verdict
began=$SECONDS

# Run one step, keep its log and verdict, and report its end in one write
step() {
    local name=$1
    shift
    local start=$SECONDS
    local report
    echo "ci: $name started at $(date +%H:%M:%S)"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo PASS > "$log_dir/$name.verdict"
        report="ci: $name PASS at $(date +%H:%M:%S) after $((SECONDS - start)) s"
    else
        echo FAIL > "$log_dir/$name.verdict"
        report="ci: $name FAIL at $(date +%H:%M:%S) after $((SECONDS - start)) s, last lines of $log_dir/$name.log:
$(tail -n 25 "$log_dir/$name.log")"
    fi
    printf '%s\n' "$report"
}

# Lanes and cores
# Four lanes share the 15 cores. The function runs take 4 and 8, mostly for their mutant
# simulations, the change's more since its bench takes longer, the flow 8 (openroad's pinned
# threads), and the proofs 1. For the flow's first minutes this asks for a few threads more
# than the cores. The three bench fault builds, 4 threads each, start once the flow and its
# early sign-off have ended, by when the function runs have ended too.
# Steps that write the same build folder stay in one lane.

# Flow through placement, then constraints and taps on the placed database, then the bench
# faults of the model, the register port and the step floor on the flow's cores
flow_lane() {
    step flow make ci-flow
    step signoff-early signoff run signoff/privet_ec.toml --early build/flow/7_stitch.odb \
        --out build/signoff/ci_early -j 2
    step normalization-fault make normalization-fault &
    step read-timing-fault make read-timing-fault &
    step closed-loop-fault make closed-loop-fault &
    wait
}

# Bench, coverage and mutants on the RTL
function_lane() {
    step signoff-function signoff run signoff/privet_ec.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/ci_function -j 4
}

# Bench, coverage and mutants on the change's patched copy
clip_function_lane() {
    step clip-function signoff run signoff/privet_ec_clip.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/ci_clip_function -j 8
}

# Proofs, four-state and lane gate tests with their faults, and the change's proofs
# The square digits proof and its fault share one copy of the history, so they run in turn.
proof_lane() {
    step formal make formal
    step formal-fault make formal-fault
    step four-state make four-state
    step four-state-fault make four-state-fault
    step lane-gate-capture make lane-gate-capture
    step lane-gate-capture-fault make lane-gate-capture-fault
    step formal-event-subband make formal-event-subband
    step formal-event-subband-fault make formal-event-subband-fault
    step formal-square-digits make formal-square-digits
    step formal-square-digits-fault make formal-square-digits-fault
    step clip-formal make clip-formal
}

# Patch the change's copy before the lanes, since two of them read it
step clip-src make clip-src

# Start every lane and wait for all
flow_lane &
function_lane &
clip_function_lane &
proof_lane &
wait

# Count the verdicts in a fixed order
# A step without a verdict ended its lane early, so it counts as failed.
passed=0
failed=0
failures=""
for name in clip-src flow signoff-early clip-function signoff-function normalization-fault \
        read-timing-fault closed-loop-fault formal formal-fault four-state four-state-fault lane-gate-capture \
        lane-gate-capture-fault formal-event-subband formal-event-subband-fault formal-square-digits \
        formal-square-digits-fault clip-formal; do
    if [ "$(cat "$log_dir/$name.verdict" 2>/dev/null)" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

echo "ci: all lanes ended after $(((SECONDS - began) / 60)) min $(((SECONDS - began) % 60)) s"
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
