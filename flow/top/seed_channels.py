# Channel seeding

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
core = block.getCoreArea()

# Collect the channels between the partitions
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "wgu_partition"]
spine_west = max(inst.getBBox().xMax() for inst in partitions if inst.getOrient() == "MY")
spine_east = min(inst.getBBox().xMin() for inst in partitions if inst.getOrient() != "MY")
rows = sorted({(inst.getBBox().yMin(), inst.getBBox().yMax()) for inst in partitions})
channels = [(spine_west, core.yMin(), spine_east, core.yMax())]
floor = core.yMin()
for bottom, top in rows:
    channels.append((core.xMin(), floor, core.xMax(), bottom))
    floor = top
print(f"seed: {len(channels)} channels")


def in_channel(inst):
    box = inst.getBBox()
    return inst.isPlaced() and any(x_low <= box.xMin() and box.xMax() <= x_high and y_low <= box.yMin() and box.yMax() <= y_high
                                   for x_low, y_low, x_high, y_high in channels)


# Seed the cells that are not yet in a channel, such as new repair buffers
cells = [inst for inst in block.getInsts() if not inst.isFixed() and not inst.getMaster().isBlock()]
movable = [inst for inst in cells if not in_channel(inst)]
settled = [inst for inst in cells if in_channel(inst)]
print(f"seed: {len(movable)} cells to seed, {len(settled)} already in a channel")

# Start a placed cell where it stands. Start any other cell at the centre of
# its placed connections, then let cells with only moving neighbours follow
# theirs for a few rounds.
moving = {inst.getName() for inst in movable}
centre = ((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2)
position = {}
anchors = {}
neighbours = {}
for inst in movable:
    points = []
    others = set()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 64:
            continue
        for other in net.getITerms():
            owner = other.getInst()
            if owner.getName() == inst.getName():
                continue
            if owner.getName() in moving:
                others.add(owner.getName())
                continue
            found, x, y = other.getAvgXY()
            if found:
                points.append((x, y))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                box = bpin.getBBox()
                points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    anchors[inst.getName()] = points
    neighbours[inst.getName()] = others
    if inst.isPlaced():
        position[inst.getName()] = inst.getLocation()
    elif points:
        position[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    else:
        position[inst.getName()] = centre

for _ in range(4):
    for inst in movable:
        name = inst.getName()
        if inst.isPlaced():
            continue
        points = anchors[name] + [position[other] for other in neighbours[name]]
        if points:
            position[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

# Cut the channels into short stretches and give each cell the nearest
# stretch that still has room at the target density. The global placer
# cannot pull cells out from under the partitions, so the detailed placer
# legalises from here.
# The spine is filled more thinly, because its vertical tracks must also carry
# the broadcast and the drain bus past the rows.
density = float(os.environ["TOP_PLACE_DENSITY"])
spine_density = float(os.environ["TOP_SPINE_DENSITY"])
step = 4000
stretches = []
for x_low, y_low, x_high, y_high in channels:
    vertical = (y_high - y_low) > (x_high - x_low)
    length, across = (y_high - y_low, x_high - x_low) if vertical else (x_high - x_low, y_high - y_low)
    for start in range(0, length - step // 2, step):
        if vertical:
            box = (x_low, y_low + start, x_high, min(y_high, y_low + start + step))
        else:
            box = (x_low + start, y_low, min(x_high, x_low + start + step), y_high)
        fill = spine_density if vertical else density
        stretches.append({"box": box, "vertical": vertical, "room": (box[2] - box[0]) * (box[3] - box[1]) * fill, "load": 0})

for inst in settled:
    box = inst.getBBox()
    for stretch in stretches:
        x_low, y_low, x_high, y_high = stretch["box"]
        if x_low <= box.xMin() < x_high and y_low <= box.yMin() < y_high:
            stretch["load"] += inst.getMaster().getWidth() * inst.getMaster().getHeight()
            break

movable.sort(key=lambda inst: -len(anchors[inst.getName()]))
for inst in movable:
    x, y = position[inst.getName()]
    area = inst.getMaster().getWidth() * inst.getMaster().getHeight()
    best = None
    for stretch in stretches:
        if stretch["load"] + area > stretch["room"]:
            continue
        x_low, y_low, x_high, y_high = stretch["box"]
        distance = max(x_low - x, 0, x - x_high) + max(y_low - y, 0, y - y_high)
        if best is None or distance < best[0]:
            best = (distance, stretch)
    if best is None:
        raise SystemExit("seed: the channels are full at the target density")
    stretch = best[1]
    stretch["load"] += area
    stretch["count"] = stretch.get("count", 0) + 1
    x_low, y_low, x_high, y_high = stretch["box"]
    across = 0.9 * stretch["load"] / stretch["room"]
    along = (stretch["count"] * 0.618) % 1.0
    if stretch["vertical"]:
        inst.setLocation(x_low + int((x_high - x_low) * across), y_low + int((y_high - y_low) * along))
    else:
        inst.setLocation(x_low + int((x_high - x_low) * along), y_low + int((y_high - y_low) * across))
    inst.setPlacementStatus("PLACED")
used = sum(1 for stretch in stretches if stretch["load"])
print(f"seed: {len(movable)} cells in {used} of {len(stretches)} stretches of {step / 1000:.0f} um")

odb.write_db(db, os.environ["OUT_DB"])
