#!/bin/bash
# Slew nets of run sixth_route against run fifth_route
# Run from the repository's top folder with SIXTH and FIFTH set to the two runs' flow folders.
set -e -o pipefail
here=runs/sixth_route/slew
nets="net22018 net26540"
for run in SIXTH FIFTH; do
    dir=${!run}
    for stage in route eco; do
        echo "== $run $stage: timing at slow"
        AN_DB=$dir/$stage/privet_ec.odb AN_SPEF=$dir/$stage/privet_ec_slow.spef AN_NETS="$nets" \
            openroad -no_init -exit $here/nets.tcl 2>&1 | sed -n '/^NET/,$p'
        echo "== $run $stage: routed length"
        python3 $here/deflen.py $dir/$stage/privet_ec.def $nets
    done
done
