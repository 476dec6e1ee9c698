# Compare the routed length of each trunk net (rule clock_trunk) between two databases
# Used in runs/eco_trials.rst to bound the detours of the trunk nets that the ECO routed again:
#   openroad -python -no_init -exit runs/eco_trials/trunk_lengths.py ROUTED.odb FINAL.odb
import sys

import odb

def lengths(path):
    db = odb.dbDatabase.create(); odb.read_db(db, path)
    b = db.getChip().getBlock(); u = b.getDbUnitsPerMicron()
    out = {}
    for n in b.getNets():
        r = n.getNonDefaultRule()
        if r is not None and r.getName() == "clock_trunk" and n.getWire() is not None:
            out[n.getName()] = n.getWire().getLength() / u
    return out
a = lengths(sys.argv[1]); b = lengths(sys.argv[2])
rows = []
for name in sorted(a):
    la, lb = a[name], b.get(name)
    if lb is None: print("missing", name); continue
    if abs(lb - la) > 0.001: rows.append((lb - la, la, lb, name))
rows.sort()
print(f"trunk nets {len(a)}; length changed on {len(rows)}; total before {sum(a.values()):.1f} um after {sum(b.values()):.1f} um")
for d, la, lb, name in rows[:5] + rows[-8:]:
    print(f"{name:60} {la:9.2f} -> {lb:9.2f} ({d:+.2f} um, {100*d/la:+.1f}%)")
