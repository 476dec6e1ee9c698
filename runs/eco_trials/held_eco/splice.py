# Trial held_eco: put the wiring of the nets routed again into the base DEF
# Arguments: base DEF, routed DEF (the held session's), list of nets, output DEF.
import re, sys
base_def, routed_def, listed, out = sys.argv[1:5]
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
names = {line.rsplit(" ", 1)[0] for line in open(listed).read().split("\n") if line.endswith(" other")}
routed_lines = open(routed_def).read().split("\n")
s, e = nets_section(routed_lines)
routed = {n: b for n, b in entries(routed_lines, s, e) if n in names}
unrouted = [n for n, b in routed.items() if not any("+ ROUTED" in l for l in b)]
if len(routed) != len(names) or unrouted:
    sys.exit(f"splice: {len(routed)} of {len(names)} nets found, {len(unrouted)} without wiring")
lines = open(base_def).read().split("\n")
s, e = nets_section(lines)
nets = [(n, routed.get(n, b)) for n, b in entries(lines, s, e)]
open(out, "w").write("\n".join(lines[:s + 1] + [l for n, b in nets for l in b] + lines[e:]))
print(f"splice: {len(routed)} nets routed again put into {out}")
