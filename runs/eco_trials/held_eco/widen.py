# Trial held_eco: add to the list of nets to route the held nets that the router's markers name
# Arguments: marker report, list of nets (rewritten). A trunk net named by a marker stops the
# trial, since the trunk is never routed again here.
import re, sys
report, listed = sys.argv[1:3]
lines = [line for line in open(listed).read().split("\n") if line]
kinds = {line.rsplit(" ", 1)[0]: line.rsplit(" ", 1)[1] for line in lines}
named = set()
for line in open(report):
    if line.strip().startswith("srcs:"):
        named.update(re.findall(r"net:(\S+)", line))
trunk = sorted(name for name in named if kinds.get(name) == "trunk")
if trunk:
    sys.exit(f"widen: markers name trunk nets: {trunk[:5]}")
added = sorted(name for name in named if name not in kinds)
with open(listed, "a") as out:
    for name in added:
        out.write(f"{name} other\n")
print(f"widen: {len(named)} nets named by markers, {len(added)} added to the {len(lines)} listed")
