# Privet-EC floorplan and scan check

import os
import re
import sys
import tomllib

import odb

CONFIG = "flow/config.tcl"
LIMITS = "signoff/privet_ec.limits.toml"

# Targets of the specification's floorplan
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
UTILIZATION_CEILING_PCT = 60.0
DIE_UM = (1964.16, 1353.24)
ASPECT_RATIO = 1.45
ASPECT_TOLERANCE = 0.01
MIDDLE_STRIP_FRACTION = (0.35, 0.45)
MIDDLE_GAP_UM = 80.0
KEEPOUT_UM = 40.0
ORIENTATION = {"tap_bank": "R0", "history": "MX", "integrator": "MX"}
CHAINS = {"clk_core": 8, "clk_reg": 1}
PIN_SIDES = [("ds_", "west"), ("rx_", "east"), ("ec_", "east")]
PIN_LAYERS = {"Metal2", "Metal3"}
CLOCK_PIN_LAYER = "Metal4"

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+([\w()]+)\s+(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_scan_cell(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def clock_port(iterm, cache):
    """Follow a clock pin back through buffers and clock gates to its port."""
    net = iterm.getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getName() in cache:
            return cache[net.getName()]
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            cache[net.getName()] = ports[0]
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [other for other in driver.getITerms() if other.isInputSignal() and other.getNet() is not None]
        clock_inputs = [other for other in inputs if other.getMTerm().getName() in ("CLK", "A")]
        if not clock_inputs:
            return None
        net = clock_inputs[0].getNet()
    return None


def chain_loads(net, scan_out):
    """The scan inputs that a net reaches through buffers, and whether it reaches the scan output."""
    loads = []
    ends = False
    pending = [net] if net is not None else []
    while pending:
        net = pending.pop()
        ends = ends or any(bterm.getName() == scan_out for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                loads.append(iterm)
            elif inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = inst.findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return loads, ends


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb")
        return 2
    floorplan_path, placed_path = sys.argv[1:]
    settings = read_settings(CONFIG)
    with open(LIMITS, "rb") as handle:
        limits = tomllib.load(handle)

    # Flow settings against the targets
    print(f"checking the settings in {CONFIG}")
    check(float(settings["utilization"]) == UTILIZATION_PCT / 100, f"utilization setting {settings['utilization']}")
    check(float(settings["aspect_ratio"]) == ASPECT_RATIO, f"aspect ratio setting {settings['aspect_ratio']}")
    check(float(settings["keepout_depth"]) >= KEEPOUT_UM, f"keep-out depth setting {settings['keepout_depth']} um")
    check(float(settings["middle_gap_min"]) >= MIDDLE_GAP_UM, f"middle strip gap setting {settings['middle_gap_min']} um")
    for clock, count in CHAINS.items():
        value = int(settings[f"scan_chains({clock})"])
        check(value == count, f"{value} chains set on {clock}, {count} specified")
    top_layer = limits["routing"]["top_layer"]
    layers = settings["signal_layers"].strip("{}").split()
    check(layers[-1] == top_layer, f"signal layers {' to '.join(layers)}, top {top_layer} specified")

    # Outline and utilization at the floorplan
    print(f"checking the outline in {floorplan_path}")
    database, block = read_block(floorplan_path)
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    check(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO, f"die aspect ratio {aspect:.4f}")
    die_size = (microns(block, die.dx()), microns(block, die.dy()))
    check(die_size == DIE_UM, f"die {die_size[0]:.2f} x {die_size[1]:.2f} um, fixed outline {DIE_UM[0]} x {DIE_UM[1]} um")
    check(" ".join(f"{size:g}" for size in DIE_UM) == settings["die_size"].strip("{}"), f"die size setting {settings['die_size']}")
    die_area = die_size[0] * die_size[1]
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    check(len(goals) == 1, "one die area goal in the limits")
    for goal in goals:
        check(goal["min"] <= die_area <= goal["max"], f"die area {die_area:.0f} um2 within {goal['min']} to {goal['max']}")

    # Utilization from the 52% start at freeze, up to the ceiling that placement density leaves
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * used / (core.dx() * core.dy())
    check(UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT <= utilization <= UTILIZATION_CEILING_PCT,
          f"utilization {utilization:.2f}% of cells and macros over the core, "
          f"{utilization - UTILIZATION_PCT:+.2f} points from the {UTILIZATION_PCT}% start")

    # Macros of the placed design
    print(f"checking the placement in {placed_path}")
    database, block = read_block(placed_path)
    die = block.getDieArea()
    core = block.getCoreArea()
    check((microns(block, die.dx()), microns(block, die.dy())) == die_size, "outline unchanged since the floorplan")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    roles = {}
    for key, value in settings.items():
        found = re.match(r"macro_role\((\w+)\)", key)
        if not found:
            continue
        master, pattern = re.match(r"\[list \$(\w+) \{(.*)\}\]", value).groups()
        master_name = settings[master]
        matches = [inst for inst in macros if inst.getMaster().getName() == master_name and re.search(pattern, inst.getName())]
        check(len(matches) == 1, f"macro role {found.group(1)} matches {len(matches)} instance")
        if matches:
            roles[found.group(1)] = matches[0]
    check(len(roles) == len(macros) == 6, f"{len(macros)} macros, {len(roles)} with a role")
    if failures:
        return 1
    row_height = block.getRows()[0].getSite().getHeight()
    for role, inst in sorted(roles.items()):
        kind = role.rsplit("_", 1)[0]
        check(inst.getOrient() == ORIENTATION[kind], f"{role} orientation {inst.getOrient()}, {ORIENTATION[kind]} specified")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{role} is {inst.getPlacementStatus()}")
    box = {role: inst.getBBox() for role, inst in roles.items()}
    for side in ("0", "1"):
        tap = box[f"tap_bank_{side}"]
        integrator = box[f"integrator_{side}"]
        check(core.yMax() - tap.yMax() < row_height, f"tap bank {side} on the north edge")
        check(integrator.yMin() == core.yMin(), f"integrator {side} on the south edge")
    check(box["tap_bank_0"].xMin() == core.xMin() and box["integrator_0"].xMin() == core.xMin(), "lane 0 macros on the west edge")
    check(core.xMax() - box["tap_bank_1"].xMax() < row_height and core.xMax() - box["integrator_1"].xMax() < row_height,
          "lane 1 macros on the east edge")
    height = core.dy()
    for bank in ("history_0", "history_1"):
        middle = ((box[bank].yMin() + box[bank].yMax()) / 2 - core.yMin()) / height
        check(MIDDLE_STRIP_FRACTION[0] <= middle <= MIDDLE_STRIP_FRACTION[1], f"{bank} at {100 * middle:.1f}% of the core height")
    gaps = [box["history_0"].xMin() - core.xMin(), box["history_1"].xMin() - box["history_0"].xMax(),
            core.xMax() - box["history_1"].xMax()]
    check(min(gaps) >= MIDDLE_GAP_UM * block.getDbUnitsPerMicron(),
          "middle strip gaps " + ", ".join(f"{microns(block, gap):.1f}" for gap in gaps) + " um")

    # Keep-outs on the pin sides
    depth = KEEPOUT_UM * block.getDbUnitsPerMicron()
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for role, inst in sorted(roles.items()):
        edge = box[role]
        pins_south = inst.getOrient() == "R0"
        covered = False
        for area in blockages:
            spans = area.xMin() <= edge.xMin() and area.xMax() >= edge.xMax()
            if pins_south:
                beside = area.yMax() == edge.yMin() and (edge.yMin() - area.yMin() >= depth or area.yMin() == core.yMin())
            else:
                beside = area.yMin() == edge.yMax() and (area.yMax() - edge.yMax() >= depth or area.yMax() == core.yMax())
            covered = covered or (spans and beside)
        check(covered, f"{role} keep-out on its pin side ({'south' if pins_south else 'north'})")

    # Pin sides and layers
    gap_west = box["tap_bank_0"].xMax()
    gap_east = box["tap_bank_1"].xMin()
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), "north")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if side == "west":
                    placed = shape.xMin() == die.xMin()
                elif side == "east":
                    placed = shape.xMax() == die.xMax()
                else:
                    placed = shape.yMax() == die.yMax() and gap_west <= shape.xMin() and shape.xMax() <= gap_east
                layers = {CLOCK_PIN_LAYER} if name.startswith("clk_") else PIN_LAYERS
                if not placed or layer not in layers:
                    wrong.append(f"{name} ({layer})")
    check(not wrong, "pins on their sides and layers" + (": " + ", ".join(wrong[:8]) if wrong else ""))

    # Routing layers
    tech = database.getTech()
    top = tech.findLayer(top_layer).getRoutingLevel()
    check(block.getMaxRoutingLayer() == top, f"maximum routing layer {block.getMaxRoutingLayer()}, {top_layer} is {top}")

    # Scan chains
    first_stage = re.compile(settings["synchronizer_first_stage"].strip("{}"))
    scan_cells = {inst.getName() for inst in block.getInsts() if is_scan_cell(inst)}
    clocks = {}
    on_chain = set()
    chains = 0
    for index in range(sum(CHAINS.values())):
        start = block.findBTerm(f"scan_in[{index}]")
        loads, ends = chain_loads(start.getNet() if start else None, f"scan_out[{index}]")
        ports = set()
        length = 0
        while len(loads) == 1 and not ends:
            inst = loads[0].getInst()
            if inst.getName() in on_chain:
                break
            on_chain.add(inst.getName())
            length += 1
            if first_stage.search(inst.getName()):
                check(False, f"chain {index} holds synchronizer first stage {inst.getName()}")
            ports.add(clock_port(inst.findITerm("CLK"), clocks))
            loads, ends = chain_loads(inst.findITerm("Q").getNet(), f"scan_out[{index}]")
        if length == 0:
            continue
        chains += 1
        expected = "clk_reg" if index >= CHAINS["clk_core"] else "clk_core"
        check(ends and ports == {expected}, f"chain {index}: {length} flip-flops on {', '.join(sorted(str(p) for p in ports))}"
              + ("" if ends else ", not ending at its scan output"))
    if chains:
        check(chains == sum(CHAINS.values()), f"{chains} chains stitched")
        check(on_chain == scan_cells, f"{len(on_chain)} of {len(scan_cells)} scan flip-flops on chains")
    else:
        print("note  no chain is stitched yet")

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    # Leave without raising SystemExit, which openroad's Python prints as a traceback
    status = main()
    sys.stdout.flush()
    os._exit(status)
