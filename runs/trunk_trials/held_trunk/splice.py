# Trial: put the trunk's regular wiring back into the DEF routed with the trunk held special
import re, sys
routed, trunk_def, out = sys.argv[1:4]

def sections(lines, name):
    start = next(i for i, l in enumerate(lines) if l.startswith(name + " "))
    end = next(i for i, l in enumerate(lines) if l.startswith("END " + name))
    return start, end

def entries(lines, start, end):
    result, current = [], None
    for line in lines[start + 1:end]:
        m = re.match(r"^\s*- (\S+)", line)
        if m:
            current = [m.group(1), [line]]
            result.append(current)
        elif current:
            current[1].append(line)
    return result

trunk_lines = open(trunk_def).read().split("\n")
s, e = sections(trunk_lines, "NETS")
trunk = {name: body for name, body in entries(trunk_lines, s, e) if any("NONDEFAULTRULE clock_trunk" in l for l in body)}
print(f"splice: {len(trunk)} trunk nets with wiring in {trunk_def}")
lines = open(routed).read().split("\n")
s, e = sections(lines, "SPECIALNETS")
special = entries(lines, s, e)
kept = [(n, b) for n, b in special if n not in trunk]
held = [n for n, b in special if n in trunk]
if len(held) != len(trunk):
    sys.exit(f"splice: {len(held)} held special nets against {len(trunk)} trunk nets")
ns, ne = sections(lines, "NETS")
nets = entries(lines, ns, ne)
found = {n for n, b in nets if n in trunk}
if found != set(trunk):
    sys.exit(f"splice: {len(set(trunk) - found)} trunk nets missing from NETS")
nets = [(n, trunk[n] if n in trunk else b) for n, b in nets]
new = lines[:s] + [f"SPECIALNETS {len(kept)} ;"] + [l for n, b in kept for l in b] + lines[e:ns]
new += [f"NETS {len(nets)} ;"] + [l for n, b in nets for l in b] + lines[ne:]
open(out, "w").write("\n".join(new))
print(f"splice: wrote {out} with {len(kept)} special and {len(nets)} nets")
