# Trial tool test: compare the NETS entries of two DEFs; exits 1 on any difference
import re, sys
def entries(path):
    result, current, in_nets = {}, None, False
    for line in open(path):
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        m = re.match(r"^\s*- (\S+)", line)
        if m:
            current = m.group(1)
            result[current] = []
        result[current].append(line.rstrip("\n"))
    return result
a, b = entries(sys.argv[1]), entries(sys.argv[2])
differ = sorted(n for n in set(a) | set(b) if a.get(n) != b.get(n))
print(f"compare: {len(a)} and {len(b)} nets, {len(differ)} differ" + (f", such as {differ[:3]}" if differ else ""))
sys.exit(1 if differ else 0)
