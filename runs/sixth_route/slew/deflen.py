# Routed length per layer of named nets, read from a DEF
import sys, re
from collections import defaultdict
path, nets = sys.argv[1], set(sys.argv[2:])
txt = None
with open(path) as f:
    insec = False; cur = None; buf = []
    for line in f:
        if line.startswith('NETS '): insec = True; continue
        if line.startswith('END NETS'): break
        if not insec: continue
        s = line.strip()
        if s.startswith('- '):
            name = s.split()[1]
            cur = name if name in nets else None
            buf = [s] if cur else []
        elif cur:
            buf.append(s)
        if cur and s.endswith(';'):
            text = ' '.join(buf)
            lens = defaultdict(float); vias = defaultdict(int)
            routed = text.split('+ ROUTED', 1)
            if len(routed) > 1:
                for seg in re.split(r'\bNEW\b', routed[1]):
                    toks = seg.replace(';', ' ').split()
                    if not toks: continue
                    layer = toks[0]; pts = []; i = 1
                    while i < len(toks):
                        if toks[i] == '(':
                            j = toks.index(')', i)
                            p = toks[i+1:j]
                            x = p[0]; y = p[1]
                            px = pts[-1][0] if pts else None; py = pts[-1][1] if pts else None
                            x = px if x == '*' else int(x); y = py if y == '*' else int(y)
                            pts.append((x, y)); i = j + 1
                        elif toks[i] in ('RECT',):
                            i += 6
                        elif toks[i].startswith('+'):
                            break
                        elif toks[i] in ('TAPER', 'TAPERRULE', 'STYLE', 'MASK', 'VIRTUAL'):
                            i += 2 if toks[i] != 'TAPER' else 1
                        else:
                            vias[toks[i]] += 1; i += 1
                    for a, b in zip(pts, pts[1:]):
                        lens[layer] += (abs(a[0]-b[0]) + abs(a[1]-b[1])) / 1000.0
            conns = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', routed[0])
            tot = sum(lens.values())
            print(f"{cur}: pins {len(conns)} total {tot:.1f} um; " + ', '.join(f"{l} {v:.1f}" for l, v in sorted(lens.items())) + f"; vias {sum(vias.values())}")
