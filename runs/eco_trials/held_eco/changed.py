# Trial held_eco: list the nets whose DEF entry (connections and wiring) differs between the
# routed and the ECO database, marking those of rule clock_trunk
import re, sys
def entries(path):
    result, current = {}, None
    in_nets = False
    for line in open(path):
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        m = re.match(r"^\s*- (\S+)", line)
        if m:
            current = m.group(1)
            result[current] = [line]
        else:
            result[current].append(line)
    return result
before, after = entries(sys.argv[1]), entries(sys.argv[2])
trunk = {n for n, b in before.items() if any("NONDEFAULTRULE clock_trunk" in l for l in b)}
changed = [n for n, b in after.items() if before.get(n) != b]
print(f"nets before {len(before)}, after {len(after)}, changed or new {len(changed)}, of them trunk {len([n for n in changed if n in trunk])}, removed {len(set(before) - set(after))}")
with open(sys.argv[3], "w") as out:
    for n in changed:
        out.write(f"{n} {'trunk' if n in trunk else 'other'}\n")
