# Trial held_eco: the ECO's DEF with the trunk's wiring of the route stage put back
# Arguments: route DEF, ECO DEF, output DEF. The trunk nets (rule clock_trunk) take their
# entries from the route DEF, since the ECO routed 76 of them again after its first detailed
# route opened them; the floorplan's soft, partial placement blockages lose SOFT, which the DEF
# reader refuses beside PARTIAL.
import re, sys
route_def, eco_def, out = sys.argv[1:4]
def nets_section(lines):
    start = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
    end = next(i for i, l in enumerate(lines) if l.startswith("END NETS"))
    return start, end
def entries(lines, start, end):
    result, current = [], None
    for line in lines[start + 1:end]:
        m = re.match(r"^\s*- (\S+)", line)
        if m:
            current = [m.group(1), [line]]
            result.append(current)
        else:
            current[1].append(line)
    return result
route_lines = open(route_def).read().split("\n")
s, e = nets_section(route_lines)
trunk = {n: b for n, b in entries(route_lines, s, e) if any("NONDEFAULTRULE clock_trunk" in l for l in b)}
lines = open(eco_def).read().split("\n")
s, e = nets_section(lines)
nets = entries(lines, s, e)
replaced = 0
for item in nets:
    if item[0] in trunk:
        item[1] = trunk[item[0]]
        replaced += 1
if replaced != len(trunk):
    sys.exit(f"base: {replaced} of {len(trunk)} trunk nets found in {eco_def}")
lines = [re.sub(r"^(\s*- PLACEMENT) \+ SOFT \+ PARTIAL", r"\1 + PARTIAL", l) for l in lines[:s]] + [lines[s]] + [l for n, b in nets for l in b] + lines[e:]
open(out, "w").write("\n".join(lines))
print(f"base: {replaced} trunk nets from {route_def}, written {out}")
