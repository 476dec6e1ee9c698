# Port budget table
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff/privet_ec", help="folder of the last sign-off run")
parser.add_argument("--mode", default="func")
parser.add_argument("--output", help="also write the table to this file")
arguments = parser.parse_args()
name = "port_budget_table"

# Budgets of the specification, by interface
groups = [
    ("west in", "ds_in_*", r"ds_in_.*", "input", 4.7),
    ("west out", "ds_out_*", r"ds_out_.*", "output", 4.7),
    ("receive in", "rx_in_*", r"rx_in_.*", "input", 3.3),
    ("cancelled out", "ec_out_*", r"ec_out_.*", "output", 2.9),
    ("register port in", "reg_req, reg_we, reg_addr, reg_wdata", r"reg_(req|we|addr|wdata)(\[\d+\])?", "input", 20.0),
    ("register port out", "reg_ack, reg_rdata", r"reg_(ack|rdata)(\[\d+\])?", "output", 20.0),
]


def fail(message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    print(f"{name}: reading {path}", file=sys.stderr)
    with open(path) as handle:
        return handle.read()


# Find the corners of the mode in the sign-off report
corners = []
try:
    report = json.loads(read(os.path.join(arguments.signoff, "report.json")))
    for item in report["checks"]["slack"]["items"]:
        parts = item["name"].split("/")
        if len(parts) == 3 and parts[0] == "setup" and parts[1] == arguments.mode and parts[2] not in corners:
            corners.append(parts[2])
except (ValueError, KeyError, TypeError, AttributeError) as error:
    fail(f"report.json has no readable slack check ({error!r})")
if not corners:
    fail(f"report.json names no setup check in mode {arguments.mode}")

# Read the port delays and the slack of every endpoint at each corner
delays = {}
worst = {}
seen = set()
for corner in corners:
    path = os.path.join(arguments.signoff, "timing", arguments.mode, corner, "sta.tsv")
    rows = 0
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
            port = fields[-1]
            clock = next((field for field in fields if field.startswith("clocks:")), None)
            if not port.startswith("ports:") or not clock or not re.fullmatch(r"-?[0-9.]+", fields[2]):
                fail(f"unparsed line {number} of {path}: {line}")
            kind = fields[1].split("_")[1]
            delays.setdefault((kind, port[6:], clock[7:]), set()).add(float(fields[2]))
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min") or not re.fullmatch(r"-?[0-9.]+(e-?\d+)?", fields[4]):
            fail(f"unparsed line {number} of {path}: {line}")
        rows += 1
        side = "setup" if fields[1] == "max" else "hold"
        slack = float(fields[4])
        for pin in fields[5:7]:
            if "/" in pin:
                continue
            seen.add((pin, side, corner))
            key = (pin, side)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, corner)
    if not rows:
        fail(f"no slack rows in {path}")
    print(f"{name}: {rows} endpoint slacks at {corner}", file=sys.stderr)

# Take the worst slack of each interface
table = []
problems = []
for label, ports_text, pattern, direction, budget in groups:
    ports = {port: clock for kind, port, clock in delays if kind == direction and re.fullmatch(pattern, port)}
    if not ports:
        fail(f"no {direction} delay on {ports_text}")
    applied = set().union(*(values for (kind, port, _), values in delays.items() if kind == direction and port in ports))
    if applied != {budget}:
        problems.append(f"{label}: the constraints give {sorted(applied)} ns, not the budget of {budget} ns")
    row = [label, ports_text, "/".join(sorted(set(ports.values()))), f"{budget:g}"]
    for side in ("setup", "hold"):
        unmet = sorted(f"{port} at {corner}" for port in ports for corner in corners if (port, side, corner) not in seen)
        if unmet:
            fail(f"{label}: sign-off gives no {side} slack for {len(unmet)} ports, such as {unmet[:3]}")
        slack, corner = min(worst[(port, side)] for port in ports)
        row.append(f"{slack:.3f} ({corner.split('_')[0]})")
    table.append(row)

# Write the table
header = ["Interface", "Ports", "Clock", "Budget (ns)", "Worst setup slack (ns)", "Worst hold slack (ns)"]
lines = [".. list-table::", "   :header-rows: 1", ""]
for row in [header] + table:
    lines.append(f"   * - {row[0]}")
    lines += [f"     - {cell}" for cell in row[1:]]
text = "\n".join(lines) + "\n"
print(text)
if arguments.output:
    with open(arguments.output, "w") as handle:
        handle.write(text)
for problem in problems:
    print(f"{name}: {problem}")
if problems:
    fail(f"{len(problems)} interfaces are constrained off their budget")
print(f"PASS {name}: {len(table)} interfaces at {len(corners)} corners of mode {arguments.mode}, "
      f"from {arguments.signoff} (sign-off verdict {report.get('verdict', 'missing')})")
