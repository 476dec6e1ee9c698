# Hand-off view checks
import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("view", choices=["lef", "netlist", "sdc", "lib", "summary"])
parser.add_argument("--odb", default="build/flow/final/privet_ec.odb")
parser.add_argument("--lef", default="build/flow/views/privet_ec.lef")
parser.add_argument("--lvs", default="build/flow/views/privet_ec_lvs.v", help="netlist with physical cells and supplies")
parser.add_argument("--logic", default="build/flow/views/privet_ec.v", help="netlist for simulation and timing")
parser.add_argument("--sdc", default="build/flow/views/privet_ec_func.sdc")
parser.add_argument("--lib", default="build/flow/views/privet_ec_slow.lib")
parser.add_argument("--ports", default="build/flow/views/privet_ec_slow_ports.txt", help="port timing of the block session")
parser.add_argument("--corner", default="slow", help="slow, typ or fast")
parser.add_argument("--mode", default="func", help="func or shift, the mode of the timing model")
parser.add_argument("--derates", default="cell_late=1.12,cell_early=0.95,net_late=1.05,net_early=0.95")
parser.add_argument("--chip-layer", default="TopMetal2", help="layer left to the chip")
parser.add_argument("--output", default="build/flow/views/privet_ec_port_timing.rst")
arguments = parser.parse_args()
name = f"views_check {arguments.view}"


def fail(message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    print(f"{name}: reading {path}")
    with open(path) as handle:
        return handle.read()


def load_block():
    import odb

    if not os.path.isfile(arguments.odb):
        fail(f"missing layout {arguments.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    return database.getChip().getBlock()


# Abstract: pins where the layout has them, nothing on the chip's layer
def check_lef():
    text = read(arguments.lef)
    block = load_block()
    units = block.getDbUnitsPerMicron()
    problems = []
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    die = block.getDieArea()
    if not size:
        fail("no SIZE in the abstract")
    if (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) != (die.dx(), die.dy()):
        problems.append(f"SIZE {size.group(1)} x {size.group(2)} is not the die")

    # Read pins and obstructions
    pins = collections.defaultdict(set)
    obstructions = collections.defaultdict(list)
    section = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = ("pin", words[1])
        elif words[0] == "OBS":
            section = ("obs", None)
        elif words[0] == "END" and section and len(words) > 1 and words[1] == section[1]:
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            try:
                box = tuple(round(float(value) * units) for value in words[1:5])
            except ValueError:
                fail(f"unparsed line {number}: {line.strip()}")
            if section[0] == "pin":
                pins[section[1]].add((layer, box))
            else:
                obstructions[layer].append(box)
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"line {number}: {words[0]} is not read by this check")

    # Compare the pins with the layout's
    layout = {}
    for terminal in block.getBTerms():
        shapes = set()
        for pin in terminal.getBPins():
            for box in pin.getBoxes():
                shapes.add((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        layout[terminal.getName()] = shapes
    for pin in sorted(set(layout) - set(pins)):
        problems.append(f"pin {pin} of the layout is missing")
    for pin in sorted(set(pins) - set(layout)):
        problems.append(f"pin {pin} is not in the layout")
    for pin in sorted(set(pins) & set(layout)):
        if pins[pin] != layout[pin]:
            extra = sorted(pins[pin] - layout[pin])[:2]
            lost = sorted(layout[pin] - pins[pin])[:2]
            problems.append(f"pin {pin} differs from the layout (abstract has {extra}, layout has {lost})")

    # Judge the obstructions
    used = sorted(obstructions)
    if arguments.chip_layer in obstructions:
        problems.append(f"{len(obstructions[arguments.chip_layer])} obstructions on {arguments.chip_layer}")
    for pin, shapes in pins.items():
        if any(layer == arguments.chip_layer for layer, _ in shapes):
            problems.append(f"pin {pin} has a shape on {arguments.chip_layer}")
    covered = [layer for layer in used if any(box == (0, 0, die.dx(), die.dy()) for box in obstructions[layer])]
    print(f"{name}: {len(pins)} pins, obstructions on {', '.join(used)}; whole die on {', '.join(covered)}")
    for problem in problems[:30]:
        print(f"{name}: {problem}")
    if problems:
        fail(f"{len(problems)} problems in {arguments.lef}")
    print(f"PASS {name}: {len(pins)} pins as in the layout, no {arguments.chip_layer} shape, obstructions on {len(used)} layers")


# Netlists: every cell and the supplies for LVS, the logic alone for simulation
def instances(text):
    body = text.split(");", 1)[1] if ");" in text else ""
    found = collections.Counter()
    for master, instance in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", body, re.M):
        if master not in ("input", "output", "inout", "wire", "assign", "module"):
            found[master] += 1
    return found


def check_netlist():
    block = load_block()
    layout = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    physical = {
        master.getName()
        for master in {inst.getMaster() for inst in block.getInsts()}
        if not master.isBlock()
        and not any(term.getIoType() == "OUTPUT" and term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())
    }
    problems = []
    for label, path, expected in (
        ("LVS", arguments.lvs, layout),
        ("logic", arguments.logic, collections.Counter({master: count for master, count in layout.items() if master not in physical})),
    ):
        text = read(path)
        found = instances(text)
        if found != expected:
            differences = sorted(set(found) ^ set(expected) | {m for m in found if found[m] != expected.get(m)})
            problems.append(f"{label} netlist: cells differ from the layout for {differences[:6]}")
        header = text.split(");", 1)[0]
        supplies = [net for net in ("VDD", "VSS") if re.search(rf"\b{net}\b", header)]
        if label == "LVS" and len(supplies) != 2:
            problems.append("LVS netlist: VDD and VSS are not ports")
        if label == "logic" and supplies:
            problems.append(f"logic netlist: supply ports {supplies}")
        if label == "logic" and any(found[master] for master in physical):
            problems.append(f"logic netlist holds physical cells {sorted(m for m in physical if found[m])}")

        # Find every scan port on an instance pin
        width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", text, re.M)
        if not width:
            problems.append(f"{label} netlist: no scan_in bus")
            continue
        chains = range(int(width.group(1)) + 1)
        for port in ("scan_in", "scan_out"):
            for index in chains:
                if not re.search(rf"\.\w+\(\s*{port}\[{index}\]\s*\)", text):
                    problems.append(f"{label} netlist: {port}[{index}] reaches no cell pin")
        print(f"{name}: {label} netlist {sum(found.values())} cells of {len(found)} kinds")
    for problem in problems[:30]:
        print(f"{name}: {problem}")
    if problems:
        fail(f"{len(problems)} problems in the netlists")
    print(f"PASS {name}: LVS netlist with all {sum(layout.values())} cells and supplies, logic netlist without "
          f"{', '.join(sorted(physical))}, scan ports on cell pins in both")


# Constraints: self-contained, with the derates of the grade
def check_sdc():
    text = read(arguments.sdc)
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        command = line.split()[0] if line.split() else ""
        if command in ("source", "package", "namespace", "proc") or "at_mean_arrival" in line:
            problems.append(f"line {number} needs another file or tool: {line.strip()[:80]}")
        if "$" in re.sub(r"\{[^{}]*\}", "", line):
            problems.append(f"line {number} has an unresolved variable: {line.strip()[:80]}")
    for command in ("create_clock", "set_input_delay", "set_output_delay", "set_propagated_clock"):
        if not re.search(rf"^{command}\b", text, re.M):
            problems.append(f"no {command}")

    # Resolve the derates as the timer applies them
    expected = {key: float(value) for key, value in (item.split("=") for item in arguments.derates.split(","))}
    found = {}
    for line in re.findall(r"^set_timing_derate\b.*$", text, re.M):
        words = line.split()
        kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in words] or ["cell", "net"]
        sides = [side for side in ("early", "late") if f"-{side}" in words]
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
        if len(sides) != 1 or len(values) != 1 or "-data" in words or "-clock" in words or "[" in line:
            problems.append(f"unread derate: {line}")
            continue
        for kind in kinds:
            found[f"{kind}_{sides[0]}"] = float(values[0])
    for key, value in expected.items():
        if key not in found:
            problems.append(f"no {key.replace('_', ' ')} derate")
        elif abs(found[key] - value) > 1e-6:
            problems.append(f"{key.replace('_', ' ')} derate {found[key]}, not {value}")
    for problem in problems[:30]:
        print(f"{name}: {problem}")
    if problems:
        fail(f"{len(problems)} problems in {arguments.sdc}")
    print(f"PASS {name}: {arguments.sdc} stands alone; derates {', '.join(f'{k} {v}' for k, v in sorted(found.items()))}")


# Read the block session's port timing
def read_ports():
    rows = {}
    for line in read(arguments.ports).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            fail(f"unparsed line in {arguments.ports}: {line}")
        rows[tuple(words[:4])] = ([float(v) for v in words[4].split(",")], [float(v) for v in words[5].split(",")])
    if not rows:
        fail(f"no rows in {arguments.ports}")
    return rows


# Timing model: every arc at the block's derated figure, at the corner's conditions
def check_lib():
    text = read(arguments.lib)
    ports = read_ports()
    conditions = {"slow": (1.08, 125.0), "typ": (1.2, 25.0), "fast": (1.32, -40.0)}[arguments.corner]
    problems = []
    voltage = re.search(r"nom_voltage\s*:\s*(\S+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*(\S+);", text)
    if not voltage or not temperature or (float(voltage.group(1)), float(temperature.group(1))) != conditions:
        problems.append(f"conditions are not {conditions[0]} V, {conditions[1]} C")
    if "derates of the constraints in every arc" not in text:
        problems.append("the comment does not state the derates")
    if f"at {arguments.corner}, {arguments.mode} mode," not in text:
        problems.append(f"the comment does not name {arguments.corner} and {arguments.mode} mode")

    # Compare every arc with the derated figure
    clock_names = {}
    for key in ports:
        if key[2].endswith("clock_tree_path"):
            clock_names[key[0]] = key[1]
    pin = related = timing = group = None
    compared = 0
    seen = set()
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = related = match.group(1)
            continue
        if re.match(r"\s*timing\(\)", line):
            related = pin
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line) or re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            if "related_pin" in line:
                related = match.group(1)
            else:
                timing = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\(\w+\)\s*\{", line)
        if match:
            group = match.group(1)
            continue
        match = re.match(r'\s*values\("([^"]+)"\);', line)
        if not match or group not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            continue
        clock = clock_names.get(pin if timing.endswith("clock_tree_path") else related)
        key = (pin, clock, timing, group)
        values = [float(value) for value in match.group(1).split(",")]
        if key not in ports:
            problems.append(f"line {number}: arc {key} is not in the block session's report")
            continue
        nominal, derated = ports[key]
        seen.add(key)
        compared += len(values)
        if len(values) != len(derated) or any(abs(a - b) > 2e-5 for a, b in zip(values, derated)):
            problems.append(f"line {number}: {key} is {values[:3]}, the block gives {derated[:3]}")
    missing = [key for key in ports if key[2] not in ("mean_arrival",) and not key[2].startswith("clock_to_output") and key not in seen]
    for key in missing[:5]:
        problems.append(f"arc {key} of the block is not in the model")

    # Show the derate in the clock arcs
    for key, (nominal, derated) in ports.items():
        if key[2] == "max_clock_tree_path" and not derated[0] > nominal[0]:
            problems.append(f"{key}: late clock arrival {derated[0]} is not above the nominal {nominal[0]}")
        if key[2] == "min_clock_tree_path" and not derated[0] < nominal[0]:
            problems.append(f"{key}: early clock arrival {derated[0]} is not below the nominal {nominal[0]}")
    for problem in problems[:30]:
        print(f"{name}: {problem}")
    if problems:
        fail(f"{len(problems)} problems in {arguments.lib}")
    print(f"PASS {name}: {compared} values of {len(seen)} arcs equal the block's derated timing at {arguments.corner} "
          f"in {arguments.mode} mode")


# Port timing by interface, model against block, for the integration notes
def summary():
    ports = read_ports()
    groups = [
        ("downstream in", r"ds_in_.*", "in"),
        ("receive in", r"rx_in_.*", "in"),
        ("register port in", r"reg_(req|we|addr|wdata).*", "in"),
        ("rst_core_n", r"rst_core_n", "in"),
        ("rst_reg_n", r"rst_reg_n", "in"),
        ("scan_in[0:7]", r"scan_in\[[0-7]\]", "in"),
        ("scan_in[8]", r"scan_in\[8\]", "in"),
        ("dithered out", r"ds_out_.*", "out"),
        ("cancelled out", r"ec_out_.*", "out"),
        ("register port out", r"reg_(ack|rdata).*", "out"),
        ("scan_out[0:7]", r"scan_out\[[0-7]\]", "out"),
        ("scan_out[8]", r"scan_out\[8\]", "out"),
    ]
    rows = []
    for label, pattern, direction in groups:
        keys = [key for key in ports if re.fullmatch(pattern, key[0])]
        if not keys:
            continue
        clock = sorted({key[1] for key in keys})
        if direction == "in":
            figures = []
            for arc in ("setup", "hold"):
                chosen = [ports[key] for key in keys if key[2].startswith(arc)]
                if not chosen:
                    figures += ["-", "-"]
                    continue
                figures += [f"{max(n[0] for n, _ in chosen):.3f}", f"{max(d[0] for _, d in chosen):.3f}"]
            rows.append([label, "/".join(clock), "setup, hold"] + [f"{figures[0]} / {figures[2]}", f"{figures[1]} / {figures[3]}"])
        else:
            late = [ports[key] for key in keys if key[2] == "clock_to_output_max"]
            early = [ports[key] for key in keys if key[2] == "clock_to_output_min"]
            rows.append([
                label, "/".join(clock), "clock to output, max / min",
                f"{max(n[0] for n, _ in late):.3f} (one arc)",
                f"{max(d[0] for _, d in late):.3f} / {min(d[0] for _, d in early):.3f}",
            ])
    for clock in sorted({key[1] for key in ports if key[2].endswith("clock_tree_path")}):
        figure = {}
        for side in ("min", "max"):
            values = [ports[key] for key in ports if key[1] == clock and key[2] == f"{side}_clock_tree_path"]
            figure[side] = (min(n[0] for n, _ in values), min(d[0] for _, d in values)) if side == "min" else \
                (max(n[0] for n, _ in values), max(d[0] for _, d in values))
        means = {side: ports[(clock, clock, "mean_arrival", side)] for side in ("min", "max")}
        mean_nominal = (means["min"][0][0] + means["max"][0][0]) / 2
        mean_derated = (means["min"][1][0] + means["max"][1][0]) / 2
        rows.append([f"{clock} insertion", clock, "earliest / mean / latest",
                     f"{figure['min'][0]:.3f} / {mean_nominal:.3f} / {figure['max'][0]:.3f}",
                     f"{figure['min'][1]:.3f} / {mean_derated:.3f} / {figure['max'][1]:.3f}"])
    header = ["Ports", "Clock", "Arc (ns)", "Stock model, no derate", "Block with derates"]
    lines = [".. Generated by scripts/views_check.py from the block session's port report (make views); do not edit.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(" | ".join(row) for row in [header] + rows))
    print(f"PASS {name}: {len(rows)} rows written to {arguments.output}")


{"lef": check_lef, "netlist": check_netlist, "sdc": check_sdc, "lib": check_lib, "summary": summary}[arguments.view]()
