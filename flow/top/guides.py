# Mend the top's global routes before the detailed route
#
# Two kinds of net get new guides over their pins' bounding box widened by GUIDE_MARGIN um, on M7
# over the whole box and on M1 to M6 only in the channels and the spine, within which the detailed
# router finds its own way:
# - Jogs over a partition. Where an M7 column over a partition is full, FastRoute moves a net one
#   to three gcells sideways on M6 over the partition, whose abstract obstructs M1 to M6, since a
#   zero-capacity edge there costs it no more than a full channel edge. The detailed router keeps
#   to the guides and left such jogs as 58 shorts against the partition's supply straps on the
#   routed top of the second floorplan, unchanged over its last four iterations.
# - Detours across a row. A net whose pins lie on both sides of a partition row runs at least the
#   row's height in one piece, since no repeater stands over a partition, and where its guides run
#   along the crowded channels as well it breaks the slew limit: those nets ran 250 to 330 um for
#   170 to 220 um between their pins, with 0.45 to 0.69 ns edges against 0.32. A net is taken when
#   its pins span more than GUIDE_ROW_SPAN um in y and its guides run more than GUIDE_DETOUR times
#   its pins' half perimeter.
#
# IN_DB: the database with the global routes as guides; OUT_DB: the mended one; GUIDE_LIST: the
# nets taken and why.

import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
margin = int(float(os.environ["GUIDE_MARGIN"]) * dbu)
row_span = float(os.environ["GUIDE_ROW_SPAN"]) * dbu
detour = float(os.environ["GUIDE_DETOUR"])
layers = [tech.findLayer(f"M{index}") for index in range(1, 8)]
obstructed = {layer.getName() for layer in layers[:6]}

die = block.getDieArea()
grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
if len(grid_x) < 2 or len(grid_y) < 2:
    sys.exit("guides: the database has no gcell grid")
gcell = grid_x[1] - grid_x[0]

# The partitions' boxes, shrunk by a gcell so that the gcells along their edges, which hold
# channel tracks too, do not count
partitions = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        partitions.append((box.xMin() + gcell, box.yMin() + gcell, box.xMax() - gcell, box.yMax() - gcell))
if len(partitions) != 8:
    sys.exit(f"guides: expected eight partitions, found {len(partitions)}")


# The die outside the partitions, as rectangles on the grid of the partitions' edges
edges_x = sorted({die.xMin(), die.xMax()} | {inst.getBBox().xMin() for inst in block.getInsts() if inst.getMaster().isBlock()}
                 | {inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().isBlock()})
edges_y = sorted({die.yMin(), die.yMax()} | {inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().isBlock()}
                 | {inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().isBlock()})
blocks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
free_boxes = []
for x0, x1 in zip(edges_x, edges_x[1:]):
    for y0, y1 in zip(edges_y, edges_y[1:]):
        middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
        if not any(box.xMin() <= middle_x <= box.xMax() and box.yMin() <= middle_y <= box.yMax() for box in blocks):
            free_boxes.append((x0, y0, x1, y1))


def inside_partition(box):
    return any(box.xMin() >= x0 and box.yMin() >= y0 and box.xMax() <= x1 and box.yMax() <= y1
               for x0, y0, x1, y1 in partitions)


def snap(value, lines, upward, limit):
    """The gcell line at or beyond a coordinate"""
    if upward:
        return next((line for line in lines if line >= value), limit)
    return max((line for line in lines if line <= value), default=0)


taken = []
jogs = detours = routed = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    guides = list(net.getGuides())
    if not guides:
        continue
    routed += 1
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes += [bpin.getBBox() for bpin in bterm.getBPins()]
    if not boxes:
        continue
    x_low = min(box.xMin() for box in boxes)
    y_low = min(box.yMin() for box in boxes)
    x_high = max(box.xMax() for box in boxes)
    y_high = max(box.yMax() for box in boxes)
    reason = None
    if any(guide.getLayer().getName() in obstructed and inside_partition(guide.getBox()) for guide in guides):
        reason = "jog"
        jogs += 1
    elif y_high - y_low > row_span:
        length = sum(max(guide.getBox().dx(), guide.getBox().dy()) - gcell for guide in guides)
        half_perimeter = (x_high - x_low) + (y_high - y_low)
        if length > detour * half_perimeter:
            reason = f"detour {length / dbu:.0f} um for {half_perimeter / dbu:.0f}"
            detours += 1
    if reason is None:
        continue
    x_low = snap(max(die.xMin(), x_low - margin), grid_x, False, die.xMax())
    y_low = snap(max(die.yMin(), y_low - margin), grid_y, False, die.yMax())
    x_high = snap(min(die.xMax(), x_high + margin), grid_x, True, die.xMax())
    y_high = snap(min(die.yMax(), y_high + margin), grid_y, True, die.yMax())
    net.clearGuides()
    # M7 over the whole box, the layers below only where no partition stands
    odb.dbGuide.create(net, layers[6], layers[5], odb.Rect(x_low, y_low, x_high, y_high), False)
    for free in free_boxes:
        box = (max(x_low, free[0]), max(y_low, free[1]), min(x_high, free[2]), min(y_high, free[3]))
        if box[0] >= box[2] or box[1] >= box[3]:
            continue
        box = (snap(box[0], grid_x, False, die.xMax()), snap(box[1], grid_y, False, die.yMax()),
               snap(box[2], grid_x, True, die.xMax()), snap(box[3], grid_y, True, die.yMax()))
        for index, layer in enumerate(layers[:6]):
            odb.dbGuide.create(net, layer, layers[index + 1], odb.Rect(*box), False)
    taken.append(f"{net.getName()} {reason}, guided over {(x_high - x_low) / dbu:.1f} x {(y_high - y_low) / dbu:.1f} um")

with open(os.environ["GUIDE_LIST"], "w") as listing:
    listing.write("\n".join(taken) + "\n")
print(f"guides: {routed} routed nets, {jogs} jog over a partition, {detours} detour across a row; "
      f"{len(taken)} guided over their bounding box")
if routed == 0:
    sys.exit("guides: no net has guides")
odb.write_db(db, os.environ["OUT_DB"])
