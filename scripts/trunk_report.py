# Clock trunk layers, widths and spacing
#
# A trunk net is a clock net, from a clock port down to the nets before the leaf buffers, that
# drives no register clock pin. The nets are found as flow/cts.tcl marks them with the rule
# clock_trunk: from each clock port's net the walk passes through buffers, inverters and clock
# gates, and every net reached that drives no clock pin of a flop, latch or SRAM macro is trunk.
# Cells are told apart by their sg13g2 master names, as the odb holds no Liberty: buffers
# (buf, dlygate, whose Liberty function is the input), inverters (inv), clock gates (lgcp, slgcp),
# flops (df, sdf) and latches (dlh, dll); macros are the block masters.
import argparse
import math
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/flow/final/privet_ec.odb")
parser.add_argument(
    "--def",
    dest="def_file",
    default="build/flow/final/privet_ec.def",
    help="DEF written from the same database, read for the router's minimum-area patches",
)
parser.add_argument("--clock-ports", default="clk_core,clk_reg", help="comma-separated clock ports, each the root of a tree")
parser.add_argument("--rule", default="clock_trunk", help="non-default rule of the trunk nets")
parser.add_argument("--layers", default="Metal4,Metal5", help="layers that may carry routed trunk wire")
parser.add_argument(
    "--landing",
    type=float,
    default=1.0,
    help="longest shape, in um, that counts as a landing at a pin's via stack rather than routed wire",
)
parser.add_argument("--search", type=float, default=1.0, help="distance, in um, up to which the nearest shape is measured")
parser.add_argument("--report", default="build/checks/trunk_report.txt")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL trunk_report: {message}")
    sys.exit(1)


# Load the routed layout
if not os.path.isfile(arguments.odb):
    fail(f"missing layout {arguments.odb}")
print(f"trunk_report: reading {arguments.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
technology = database.getTech()
units = block.getDbUnitsPerMicron()
allowed = arguments.layers.split(",")
for name in allowed:
    if technology.findLayer(name) is None:
        fail(f"no layer {name} in the technology")
lowest_level = min(technology.findLayer(name).getRoutingLevel() for name in allowed)
landing = arguments.landing * units
search = int(arguments.search * units)
ports = arguments.clock_ports.split(",")

# Read the trunk rule
rule = block.findNonDefaultRule(arguments.rule)
if rule is None:
    fail(f"no non-default rule {arguments.rule} in the layout")
rule_width = {}
required_space = {}
rule_problems = []
for name in allowed:
    layer = technology.findLayer(name)
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None:
        fail(f"rule {arguments.rule} has no entry for {name}")
    rule_width[name] = layer_rule.getWidth()
    if layer_rule.getWidth() != 2 * layer.getWidth() or layer_rule.getSpacing() != 2 * layer.getSpacing():
        rule_problems.append(f"rule {arguments.rule} is not double width and spacing on {name}")

    # Take the larger of the rule and the LEF table
    # The LEF spacing table asks 0.24 um, not the 0.21 um minimum, beside a wire as wide as the
    # rule's, so the doubled minimum is checked against the table for that width too.
    table = layer.findV55Spacing(layer_rule.getWidth(), 1000 * units) if layer.hasV55SpacingRules() else 0
    required_space[name] = max(layer_rule.getSpacing(), table)
print(
    "trunk_report: rule "
    + ", ".join(f"{name} width {rule_width[name] / units:.2f} um space {required_space[name] / units:.2f} um" for name in allowed)
)

# Sort the masters
buffer_pattern = re.compile(r"^sg13g2_(buf|dlygate\w*|inv|lgcp|slgcp)_\d+$")
register_pattern = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w*)_\d+$")


def passes_clock(master):
    return buffer_pattern.match(master.getName()) is not None


def register_clock(terminal):
    master = terminal.getInst().getMaster()
    if terminal.getMTerm().getSigType() != "CLOCK":
        return False
    return master.isBlock() or register_pattern.match(master.getName()) is not None


# Walk each tree from its port
clock_of = {}
trunk = []
counts = {}
for port_name in ports:
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        fail(f"no connected port {port_name}")
    nets = [port.getNet()]
    reached = {port.getNet().getId()}
    found = 0
    for net in nets:
        leaf = False
        for terminal in net.getITerms():
            if terminal.getMTerm().getIoType() != "INPUT":
                continue
            if register_clock(terminal):
                leaf = True
                continue
            instance = terminal.getInst()
            if not passes_clock(instance.getMaster()):
                continue
            for output in instance.getITerms():
                below = output.getNet()
                if output.getMTerm().getIoType() == "OUTPUT" and below is not None and below.getId() not in reached:
                    reached.add(below.getId())
                    nets.append(below)
        if leaf:
            continue
        if net.getId() in clock_of:
            print(f"trunk_report: net {net.getName()} is reached from {clock_of[net.getId()]} and {port_name}")
            continue
        clock_of[net.getId()] = port_name
        trunk.append(net)
        found += 1
    counts[port_name] = found
    print(f"trunk_report: {found} trunk nets below {port_name} among {len(nets)} clock nets")
if not trunk:
    fail("no trunk net found")

# Read the router's minimum-area patches from the DEF
# A patch is a RECT in a net's wiring, relative to a point of it. The odb interface walks a
# wire's segments and vias but leaves its patches out, and gives no reading of them, so they
# come from the DEF written from the same database. A patch counts as a shape of its net for
# spacing on both sides: a trunk patch too near another shape, or another net's patch too near
# the trunk.
if not os.path.isfile(arguments.def_file):
    fail(f"missing DEF {arguments.def_file}")
patch_pattern = re.compile(r"(\w+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
patch_count = 0
in_nets = False
current = None
with open(arguments.def_file) as def_text:
    for line in def_text:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            current = start.group(1)
            continue
        if "RECT" not in line:
            continue
        found = patch_pattern.findall(line)
        if current is None or len(found) != line.count("RECT"):
            fail(f"unparsed patch line in {arguments.def_file}: {line.strip()}")
        for layer, x, y, dx0, dy0, dx1, dy1 in found:
            x, y = int(x), int(y)
            patches.setdefault(current, []).append((layer, x + int(dx0), y + int(dy0), x + int(dx1), y + int(dy1)))
            patch_count += 1
if not in_nets:
    fail(f"no NETS section in {arguments.def_file}")
unknown = [name for name in patches if block.findNet(name) is None]
if unknown:
    fail(f"{len(unknown)} nets with patches in {arguments.def_file} are not in {arguments.odb}, such as {unknown[0]}")
print(f"trunk_report: {patch_count} minimum-area patches on {len(patches)} nets read from {arguments.def_file}")

# Expand each via into its metal
via_metal = {}


def via_boxes(via, x, y):
    key = via.getName()
    if key not in via_metal:
        box = via.getBBox()
        via_metal[key] = [
            (shape.getTechLayer().getName(), shape.xMin() - box.xMin(), shape.yMin() - box.yMin(),
             shape.xMax() - box.xMin(), shape.yMax() - box.yMin())
            for shape in via.getBoxes()
            if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "ROUTING"
        ]
    return [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in via_metal[key]]


# Read the shapes of a routed wire
def wire_shapes(wire):
    segments = []
    vias = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            box = item.getBox()
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                vias.extend(via_boxes(via, box.xMin(), box.yMin()))
            else:
                segments.append((shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return segments, vias


# Index every shape on the trunk layers
# The grid holds each box in every bucket that it touches, with the id of its net (-1 for an
# obstruction) and an index into the owner names.
bucket = 5 * units
grid = {name: {} for name in allowed}
owners = []


def add_shape(layer, x0, y0, x1, y1, net_id, owner):
    cells = grid.get(layer)
    if cells is None:
        return
    entry = (x0, y0, x1, y1, net_id, owner)
    for column in range(x0 // bucket, x1 // bucket + 1):
        for row in range(y0 // bucket, y1 // bucket + 1):
            cells.setdefault((column, row), []).append(entry)


trunk_ids = {net.getId() for net in trunk}
trunk_shapes = {}
shape_count = 0
for net in block.getNets():
    owner = len(owners)
    owners.append(f"net {net.getName()}")
    wire = net.getWire()
    if wire is not None:
        segments, vias = wire_shapes(wire)
        vias = vias + patches.get(net.getName(), [])
        if net.getId() in trunk_ids:
            trunk_shapes[net.getId()] = (segments, vias)
        for layer, x0, y0, x1, y1 in segments + vias:
            add_shape(layer, x0, y0, x1, y1, net.getId(), owner)
            shape_count += 1
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                origin = via.getBBox()
                for layer, x0, y0, x1, y1 in via_boxes(via, x + origin.xMin(), y + origin.yMin()):
                    add_shape(layer, x0, y0, x1, y1, net.getId(), owner)
                    shape_count += 1
            else:
                add_shape(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getId(), owner)
                shape_count += 1
    for terminal in net.getBTerms():
        for pin in terminal.getBPins():
            for box in pin.getBoxes():
                add_shape(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getId(), owner)
                shape_count += 1

# Add the pins and obstructions of the cells and macros
master_shapes = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getName() not in master_shapes:
        shapes = []
        for box in master.getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in allowed:
                shapes.append((None, box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for terminal in master.getMTerms():
            for pin in terminal.getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() in allowed:
                        shapes.append((terminal, box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        master_shapes[master.getName()] = shapes
    shapes = master_shapes[master.getName()]
    if not shapes:
        continue
    transform = instance.getTransform()
    obstruction = len(owners)
    owners.append(f"obstruction of {instance.getName()}")
    for terminal, layer, x0, y0, x1, y1 in shapes:
        low = odb.Point(x0, y0)
        high = odb.Point(x1, y1)
        transform.apply(low)
        transform.apply(high)
        net_id = -1
        owner = obstruction
        if terminal is not None:
            net = instance.getITerm(terminal).getNet()
            net_id = net.getId() if net is not None else -1
            owner = len(owners)
            owners.append(f"pin {instance.getName()}/{terminal.getName()}")
        add_shape(layer, min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()), net_id, owner)
        shape_count += 1
print(f"trunk_report: indexed {shape_count} shapes, {sum(len(cells) for cells in grid.values())} buckets on {'/'.join(allowed)}")


# Find the nearest shape of another net
def nearest(layer, x0, y0, x1, y1, net_id):
    best = None
    cells = grid[layer]
    for column in range((x0 - search) // bucket, (x1 + search) // bucket + 1):
        for row in range((y0 - search) // bucket, (y1 + search) // bucket + 1):
            for other in cells.get((column, row), ()):
                if other[4] == net_id:
                    continue
                dx = max(0, other[0] - x1, x0 - other[2])
                dy = max(0, other[1] - y1, y0 - other[3])
                if dx > search or dy > search:
                    continue
                space = math.hypot(dx, dy)
                if space <= search and (best is None or space < best[0]):
                    best = (space, other[5])
    return best


# Judge each trunk net
lines = [
    f"Trunk nets of {', '.join(ports)}: every clock net down to the nets before the leaf buffers, "
    f"{', '.join(f'{port} {counts[port]}' for port in ports)}",
    f"Routed wire on {', '.join(allowed)} at the width of rule {arguments.rule}; shapes up to {arguments.landing} um long at a pin count as landings",
    f"Space to other shapes on {', '.join(allowed)} measured up to {arguments.search} um; "
    + ", ".join(f"{name} needs {required_space[name] / units:.2f} um" for name in allowed),
    "",
    f"{'net':36} {'clock':9} {'rule':12} {'length_um per layer':40} {'widths_um':26} {'space_um':>8}  result",
]
problems = []
failures = {"layer": 0, "width": 0, "spacing": 0, "rule": 0, "route": 0}
worst_jog = (0, "")
least_space = None
for net in trunk:
    name = net.getName()
    net_rule = net.getNonDefaultRule()
    rule_name = net_rule.getName() if net_rule else "none"
    result = []
    kinds = set()
    if rule_name != arguments.rule:
        result.append(f"rule {rule_name}, not {arguments.rule}")
        kinds.add("rule")
    if net.getId() not in trunk_shapes:
        result.append("not routed")
        kinds.add("route")
        segments, vias = [], []
    else:
        segments, vias = trunk_shapes[net.getId()]

    # Mark the pins where landings may lie
    pins = [terminal.getBBox() for terminal in net.getITerms()] + [terminal.getBBox() for terminal in net.getBTerms()]
    reach = int(landing)

    def at_pin(x0, y0, x1, y1):
        return any(
            x0 <= pin.xMax() + reach and x1 >= pin.xMin() - reach and y0 <= pin.yMax() + reach and y1 >= pin.yMin() - reach
            for pin in pins
        )

    # Sum the wire per layer and collect its widths
    length = {}
    widths = {}
    longest_below = 0
    for layer, x0, y0, x1, y1 in segments:
        width = min(x1 - x0, y1 - y0)
        run = max(x1 - x0, y1 - y0) - width
        length[layer] = length.get(layer, 0) + run
        if run <= landing and at_pin(x0, y0, x1, y1):
            continue
        widths.setdefault(layer, set()).add(width)
        if layer not in allowed:
            longest_below = max(longest_below, run)
    if longest_below:
        result.append(f"routed wire of {longest_below / units:.2f} um off {'/'.join(allowed)}")
        kinds.add("layer")
        if longest_below > worst_jog[0]:
            worst_jog = (longest_below, name)
    for layer in allowed:
        wrong = sorted(width for width in widths.get(layer, ()) if width != rule_width[layer])
        if wrong:
            result.append(f"{layer} width {','.join(f'{width / units:.2f}' for width in wrong)} um, not {rule_width[layer] / units:.2f}")
            kinds.add("width")
    if segments and not any(layer in widths for layer in allowed):
        result.append(f"no routed wire on {'/'.join(allowed)}")
        kinds.add("layer")

    # Measure the space around each wire and via on the trunk layers
    space = None
    for layer, x0, y0, x1, y1 in segments + vias:
        if layer not in grid:
            continue
        found = nearest(layer, x0, y0, x1, y1, net.getId())
        if found is None:
            continue
        if space is None or found[0] - required_space[layer] < space[0] - required_space[space[1]]:
            space = (found[0], layer, found[1], (x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
    if space is not None and space[0] < required_space[space[1]]:
        result.append(
            f"space {space[0] / units:.2f} um on {space[1]} to {owners[space[2]]} at ({space[3]:.2f}, {space[4]:.2f}), "
            f"under {required_space[space[1]] / units:.2f}"
        )
        kinds.add("spacing")
    if space is not None and (least_space is None or space[0] < least_space[0]):
        least_space = (space[0], name, space[1], owners[space[2]])

    # Write one line for the net
    for kind in kinds:
        failures[kind] += 1
    verdict = "; ".join(result) or "ok"
    if result:
        problems.append(f"{name}: {verdict}")
    ordered = sorted(length, key=lambda key: technology.findLayer(key).getRoutingLevel())
    length_text = " ".join(f"{layer}:{length[layer] / units:.1f}" for layer in ordered) or "-"
    width_text = " ".join(
        f"{layer}:{','.join(f'{width / units:.2f}' for width in sorted(widths[layer]))}" for layer in ordered if layer in widths
    ) or "-"
    space_text = f"{space[0] / units:.2f}" if space is not None else f">{arguments.search:.2f}"
    lines.append(f"{name:36} {clock_of[net.getId()]:9} {rule_name:12} {length_text:40} {width_text:26} {space_text:>8}  {verdict}")

# List the rule's nets outside the trunk
extra = [net.getName() for net in block.getNets() if net.getNonDefaultRule() is not None
         and net.getNonDefaultRule().getName() == arguments.rule and net.getId() not in clock_of]
lines.append("")
lines.append(f"Nets with rule {arguments.rule} that are not trunk nets: {len(extra)}")
lines.extend(f"  {name}" for name in sorted(extra))

# Summarize
failing = len(problems)
lines.append("")
lines.append(f"Trunk nets: {len(trunk)} ({', '.join(f'{port} {counts[port]}' for port in ports)}), failing {failing}")
lines.append(
    f"Failing by cause: layer {failures['layer']}, width {failures['width']}, spacing {failures['spacing']}, "
    f"rule {failures['rule']}, not routed {failures['route']}"
)
lines.append(
    f"Longest wire off {'/'.join(allowed)}: "
    + (f"{worst_jog[0] / units:.2f} um on {worst_jog[1]}" if worst_jog[0] else "none")
)
lines.append(
    "Smallest space: "
    + (f"{least_space[0] / units:.2f} um on {least_space[2]} from {least_space[1]} to {least_space[3]}" if least_space else f"none within {arguments.search} um")
)
problems.extend(rule_problems)

# Write the report
directory = os.path.dirname(arguments.report)
if directory:
    os.makedirs(directory, exist_ok=True)
if problems:
    summary = (
        f"FAIL trunk_report: {failing} of {len(trunk)} trunk nets break the rule "
        f"(layer {failures['layer']}, width {failures['width']}, spacing {failures['spacing']}, rule {failures['rule']})"
    )
    if rule_problems:
        summary += f"; {'; '.join(rule_problems)}"
else:
    summary = f"PASS trunk_report: {len(trunk)} trunk nets on {'/'.join(allowed)} at double width and spacing"
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines + ["", summary]) + "\n")
print("\n".join(lines))
print(f"trunk_report: written to {arguments.report}")
for problem in problems[:50]:
    print(f"trunk_report: {problem}")
if len(problems) > 50:
    print(f"trunk_report: {len(problems) - 50} more in the report")
print(summary)
sys.exit(1 if problems else 0)
