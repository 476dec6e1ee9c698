# Trial: keep Metal2 and Metal3 clear round each trunk pin but for a hole at its access point
# Used for the third trunk trial of runs/trunk_trials.rst. The input is a clock tree database
# on which OpenROAD's pin_access has run, so that every pin has a preferred access point:
#   openroad -python -exit -no_splash runs/trunk_trials/pin_holes.py IN.odb OUT.odb \
#     EXPAND HALF RAIL LONG
# Each pin of a net with the rule clock_trunk gets routing obstructions on Metal2 and Metal3
# over its pin box grown by EXPAND um (inside its cell, RAIL um off the rails), except a hole
# round the access point: HALF um each side across the layer's direction and LONG um along it.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
technology = database.getTech()
metal2, metal3 = technology.findLayer("Metal2"), technology.findLayer("Metal3")
expand, half, rail, long = (int(float(value) * 1000) for value in sys.argv[3:7])
obstructions = holes = 0
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None or rule.getName() != "clock_trunk":
        continue
    for terminal in net.getITerms():
        instance = terminal.getInst()
        points = terminal.getPrefAccessPoints()
        if not points:
            sys.exit(f"no access point on {instance.getName()}/{terminal.getMTerm().getName()}")
        x, y = points[0].getPoint()
        origin_x, origin_y = instance.getOrigin()
        x, y = {"R0": (x, y), "MX": (x, -y), "MY": (-x, y), "R180": (-x, -y)}[instance.getOrient()]
        x, y = x + origin_x, y + origin_y
        pin, cell = terminal.getBBox(), instance.getBBox()
        left, right = max(pin.xMin() - expand, cell.xMin()), min(pin.xMax() + expand, cell.xMax())
        bottom, top = max(pin.yMin() - expand, cell.yMin() + rail), min(pin.yMax() + expand, cell.yMax() - rail)
        for layer, (across, along) in ((metal2, (half, long)), (metal3, (long, half))):
            hole_left, hole_right = max(x - across, left), min(x + across, right)
            hole_bottom, hole_top = max(y - along, bottom), min(y + along, top)
            for box in ((left, bottom, hole_left, top), (hole_right, bottom, right, top),
                        (hole_left, bottom, hole_right, hole_bottom), (hole_left, hole_top, hole_right, top)):
                if box[2] > box[0] and box[3] > box[1]:
                    odb.dbObstruction_create(block, layer, *box)
                    obstructions += 1
        holes += 1
print(f"{holes} trunk pins, {obstructions} obstructions")
odb.write_db(database, sys.argv[2])
