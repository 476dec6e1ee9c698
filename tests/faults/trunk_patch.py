# deliberate test bug: another net's minimum-area patch inside the trunk's double spacing
# It copies the final DEF and gives one signal net a Metal4 patch beside the first vertical
# Metal4 trunk wire of at least 10 um on the clock port's net, 0.30 um away, which clears the
# layer's minimum space but not the rule's. The database is left as it is, since the trunk
# report reads patches from the DEF alone.
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--clock-port", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
net = block.findBTerm(arguments.clock_port).getNet()

# Find a vertical Metal4 trunk wire at least 10 um long
target = None
iterator = odb.dbWirePathItr()
iterator.begin(net.getWire())
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
while target is None and iterator.getNextPath(path):
    while iterator.getNextShape(shape):
        item = shape.shape
        if item.isVia() or shape.layer.getName() != "Metal4":
            continue
        box = item.getBox()
        if box.dy() >= 10 * units and box.dy() > box.dx():
            target = box
            break
if target is None:
    print(f"FAIL trunk_patch: no vertical Metal4 wire of 10 um on {net.getName()}")
    sys.exit(1)

# Give the first routed signal net a patch beside it
gap = round(0.30 * units)
x = target.xMax() + gap
y = target.yMin() + 2 * units
text = open(arguments.def_file).read().split("\n")
start = text.index(next(line for line in text if line.startswith("NETS ")))
for index in range(start + 1, len(text)):
    found = re.match(r"^\s*- (\S+) .*\+ USE SIGNAL", text[index])
    if found and index + 1 < len(text) and "+ ROUTED" in text[index + 1]:
        victim = found.group(1)
        text.insert(index + 2, f"      NEW Metal4 ( {x} {y} ) RECT ( 0 0 200 570 )")
        break
else:
    print("FAIL trunk_patch: no routed signal net in the DEF")
    sys.exit(1)
with open(arguments.out, "w") as out:
    out.write("\n".join(text))
print(f"added a Metal4 patch of net {victim} at x {x / units:.3f} um, 0.30 um from {net.getName()}")
