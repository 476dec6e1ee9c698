#!/bin/sh
# Test of the trial tool import_wiring.tcl (runs/trunk_trials.rst, "Reading wiring back"):
# on a routed database and the DEF written from it, take the wires off every trunk net and
# 2,000 signal nets, read them back from the DEF, and compare every net's DEF entry with the
# original; then the same from a DEF with one trunk coordinate moved, which must differ.
# Run from the project root:
#   runs/trunk_trials/import/run.sh ROUTED.odb ROUTED.def DIR
set -e
odb=$(realpath "$1")
def=$(realpath "$2")
dir=$(realpath "$3")
here=runs/trunk_trials/import
mkdir -p "$dir"
ODB="$odb" DEF="$def" OUT="$dir/good" COUNT=2000 openroad -no_init -threads 8 -exit $here/test_import.tcl > "$dir/good.log" 2>&1
python3 $here/compare.py "$def" "$dir/good/imported.def"
python3 - "$def" "$dir/bad.def" <<'PY'
import re, sys
lines = open(sys.argv[1]).read().split("\n")
i = next(k for k, l in enumerate(lines) if "NONDEFAULTRULE clock_trunk" in l)
j = next(k for k in range(i, len(lines)) if "+ ROUTED" in lines[k])
lines[j] = re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 480} ", lines[j], count=1)
open(sys.argv[2], "w").write("\n".join(lines))
PY
ODB="$odb" DEF="$dir/bad.def" OUT="$dir/bad" COUNT=2000 openroad -no_init -threads 8 -exit $here/test_import.tcl > "$dir/bad.log" 2>&1
if python3 $here/compare.py "$def" "$dir/bad/imported.def"; then
    echo "FAIL: the moved coordinate was not seen"
    exit 1
fi
echo "PASS: identical from the DEF, a difference from the changed DEF"
