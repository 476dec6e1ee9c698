#!/bin/sh
# Trial held_trunk (runs/trunk_trials.rst): route the trunk alone, then every other net in a
# session of its own from a DEF in which the routed trunk is held as special wiring, and put
# the trunk's wiring back. Run from the project root:
#   runs/trunk_trials/held_trunk/run.sh DIR
# DIR must hold cts/privet_ec.odb (a clock tree database). The route stage's steps before its
# detailed route are taken from flow/route.tcl as it stands, so the pre-route database is the
# flow's. Every step writes into DIR/route; the trunk report runs on the trunk alone and on the
# spliced result.
set -e
dir=$(realpath "$1")
here=runs/trunk_trials/held_trunk
mkdir -p "$dir/route"
awk '/^# Route in detail/{exit} {print}' flow/route.tcl > "$dir/pre_route.tcl"
printf 'write_db $out_dir/pre_drt.odb\n' >> "$dir/pre_route.tcl"
export FLOW_DIR="$dir" THREADS=8
run() { openroad -no_init -threads 8 -exit "$1" > "$dir/$(basename "$1" .tcl).log" 2>&1; }
run "$dir/pre_route.tcl"
run $here/trunk_alone.tcl
openroad -python -no_init -exit scripts/trunk_report.py --odb "$dir/route/trunk.odb" --def "$dir/route/trunk.def" \
    --report "$dir/route/trunk_report_alone.txt" > "$dir/trunk_report_alone.log" 2>&1 || true
run $here/hold.tcl
run $here/signal_route.tcl
openroad -python -no_init -exit $here/clock_mterms.py "$dir/route/pre_drt.odb" "$dir/route/clock_mterms.txt"
python3 $here/splice.py "$dir/route/signal_routed.def" "$dir/route/trunk.def" "$dir/route/spliced.def"
run $here/judge.tcl
openroad -python -no_init -exit scripts/trunk_report.py --odb "$dir/route/spliced.odb" --def "$dir/route/spliced.def" \
    --report "$dir/route/trunk_report_spliced.txt" > "$dir/trunk_report_spliced.log" 2>&1 || true
