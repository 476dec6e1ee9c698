#!/usr/bin/env python3
"""Worst setup and hold path of a sign-off run's timing reports, with the cells between."""
import re
import sys

def paths(report):
    text = open(report).read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].split(" (")[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            raise SystemExit(f"FAIL worst_paths: unparsed path from {start} in {report}")
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"[\^v] (\S+)/\S+ \((\S+)\)$", arrival, re.M)
        # Keep the data path: the cells after the launching register or input
        names = [name for name, cell in cells]
        first = max((i for i, name in enumerate(names) if name == start.split("/")[0]), default=-1)
        data = [f"{name} ({cell})" for name, cell in cells[first + 1:-1]]
        yield float(slack.group(1)), start, end.group(1), data

for report in sys.argv[1:]:
    worst = min(paths(report))
    slack, start, end, data = worst
    print(f"{report}: slack {slack:.3f} ns, from {start} to {end}")
    print(f"  through {len(data)} cells: {', '.join(data) if data else 'none'}")
