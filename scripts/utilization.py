# Floorplan utilization and aspect ratio
import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/flow/1_floorplan.odb")
parser.add_argument("--utilization", type=float, default=52.0)
parser.add_argument("--utilization-tolerance", type=float, default=1.0)
parser.add_argument("--utilization-ceiling", type=float, default=60.0)
parser.add_argument("--die", type=float, nargs=2, default=(1964.16, 1353.24))
parser.add_argument("--aspect", type=float, default=1.45)
parser.add_argument("--aspect-tolerance", type=float, default=0.02)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


# Load the floorplan
print(f"utilization: reading {arguments.odb}")
if not os.path.isfile(arguments.odb):
    fail(f"missing layout {arguments.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{arguments.odb} holds no design")
block = chip.getBlock()
units = block.getDbUnitsPerMicron()

# Measure the outline and the core
die = block.getDieArea()
core = block.getCoreArea()
die_width = die.dx() / units
die_height = die.dy() / units
core_area = core.dx() * core.dy() / units / units
if die_width <= 0 or die_height <= 0 or core_area <= 0:
    fail("the layout has no die or core area")
print(f"utilization: die {die_width:.2f} x {die_height:.2f} um, core {core.dx() / units:.2f} x {core.dy() / units:.2f} um")

# Add up cells and macros, leaving out fill and taps
skipped_types = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
cell_area = 0.0
macro_area = 0.0
cells = 0
macros = 0
skipped = 0
for instance in block.getInsts():
    master = instance.getMaster()
    area = master.getWidth() * master.getHeight() / units / units
    if master.isBlock():
        macro_area += area
        macros += 1
    elif master.getType() in skipped_types:
        skipped += 1
    else:
        cell_area += area
        cells += 1
if cells == 0:
    fail("the layout has no standard cells")
print(f"utilization: {cells} cells, {cell_area:.0f} um2; {macros} macros, {macro_area:.0f} um2; {skipped} fill or tap cells left out")

# Judge the outline and the utilization
# The outline is fixed at freeze for 52% of the frozen netlist; a later netlist may raise the
# figure from there, up to the ceiling that the placement density leaves.
utilization = 100.0 * (cell_area + macro_area) / core_area
aspect = die_width / die_height
low = arguments.utilization - arguments.utilization_tolerance
figures = (
    f"die {die_width:.2f} x {die_height:.2f} um (fixed {arguments.die[0]} x {arguments.die[1]}), "
    f"utilization {utilization:.2f}% ({utilization - arguments.utilization:+.2f} points from the "
    f"{arguments.utilization}% start, allowed {low} to {arguments.utilization_ceiling}), "
    f"aspect {aspect:.3f} (target {arguments.aspect} +/- {arguments.aspect_tolerance})"
)
problems = []
if abs(die_width - arguments.die[0]) > 0.005 or abs(die_height - arguments.die[1]) > 0.005:
    problems.append("outline")
if not low <= utilization <= arguments.utilization_ceiling:
    problems.append("utilization")
if abs(aspect - arguments.aspect) > arguments.aspect_tolerance:
    problems.append("aspect ratio")
if problems:
    fail(f"{figures}; out of range: {', '.join(problems)}")
print(f"PASS utilization: {figures}")
