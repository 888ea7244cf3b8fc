# Rail strap check

import os
import sys
from collections import defaultdict

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
limit = float(os.environ.get("RAIL_STRAP_REACH", "5.4"))


def via_layers(shape):
    via = shape.getTechVia() or shape.getBlockVia()
    if via is None:
        sys.exit(f"rails: via without a definition at {shape.xMin()}, {shape.yMin()}")
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


# Find the longest stretch of each M2 rail from its nearest via up to the straps
worst = []
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"rails: no {name} net")
    rails = []
    vias = defaultdict(list)
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia():
                if via_layers(shape)[0] == "M2":
                    vias[(shape.yMin() + shape.yMax()) // 2].append((shape.xMin() + shape.xMax()) // 2)
            elif shape.getTechLayer().getName() == "M2":
                rails.append((shape.xMin(), shape.xMax(), (shape.yMin() + shape.yMax()) // 2))
    if not rails:
        sys.exit(f"rails: no M2 rails on {name}")
    print(f"rails: {name} has {len(rails)} M2 rails")
    for start, end, y in rails:
        points = sorted(x for x in vias.get(y, []) if start <= x <= end)
        if points:
            gaps = [(b - a) / 2 for a, b in zip(points, points[1:])]
            reach = max([points[0] - start, end - points[-1]] + gaps)
        else:
            reach = end - start
        worst.append((reach / dbu, name, start / dbu, end / dbu, y / dbu))

# Report and judge
worst.sort(reverse=True)
for reach, name, start, end, y in worst[:5]:
    print(f"rails: {name} rail at y = {y:.3f} um, x = {start:.3f} to {end:.3f} um, {reach:.3f} um from a strap")
failed = [entry for entry in worst if entry[0] > limit]
if failed:
    sys.exit(f"rails: {len(failed)} rails reach more than {limit} um from a strap")
print(f"rails: every rail is within {limit} um of a strap")
