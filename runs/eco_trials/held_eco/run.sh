#!/bin/sh
# Trial held_eco (runs/eco_trials.rst): route the nets that an ECO changed in a session of its
# own from a DEF in which the trunk and every other routed net are held as special wiring,
# releasing in each further round the held nets that the router's markers name. Run from the
# project root:
#   runs/eco_trials/held_eco/run.sh BUILD DIR
# BUILD is a build folder after the ECO stage (flow/route and flow/eco with their DEFs and
# databases); DIR receives every file. The rounds stop the router after 8, 10, 16 and 16
# iterations, as in the recorded trial.
set -e
build=$(realpath "$1")
dir=$(realpath "$2")
here=runs/eco_trials/held_eco
mkdir -p "$dir"
export FLOW_DIR="$dir" THREADS=8
python3 $here/changed.py "$build/flow/route/privet_ec.def" "$build/flow/eco/privet_ec.def" "$dir/changed.txt"
python3 $here/base.py "$build/flow/route/privet_ec.def" "$build/flow/eco/privet_ec.def" "$dir/base.def"
openroad -python -no_init -exit runs/trunk_trials/held_trunk/clock_mterms.py "$build/flow/eco/privet_ec.odb" "$dir/clock_mterms.txt"
round=1
for iterations in 8 10 16 16; do
    openroad -no_init -threads 8 -exit $here/hold_all.tcl > "$dir/hold_all_round$round.log" 2>&1
    END_ITER=$iterations openroad -no_init -threads 8 -exit $here/route_held.tcl > "$dir/route_held_round$round.log" 2>&1
    cp "$dir/drc.rpt" "$dir/drc_round$round.rpt"
    if ! grep -q "violation type" "$dir/drc.rpt"; then
        break
    fi
    python3 $here/widen.py "$dir/drc.rpt" "$dir/changed.txt"
    round=$((round + 1))
done
python3 $here/splice.py "$dir/base.def" "$dir/routed.def" "$dir/changed.txt" "$dir/final.def"
openroad -no_init -threads 8 -exit $here/judge.tcl > "$dir/judge.log" 2>&1
openroad -python -no_init -exit scripts/trunk_report.py --odb "$dir/final.odb" --def "$dir/final.def" \
    --report "$dir/trunk_report.txt" > "$dir/trunk_report.log" 2>&1 || true
