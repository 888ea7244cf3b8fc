# Partition placement

import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
spine = int(round(float(os.environ["TOP_SPINE"]) * dbu))
channel = int(round(float(os.environ["TOP_CHANNEL"]) * dbu))

partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "wgu_partition"),
                    key=lambda inst: inst.getName())
if len(partitions) != 8:
    sys.exit(f"partitions: expected 8 wgu_partition instances, found {len(partitions)}")
master = partitions[0].getMaster()
width = master.getWidth()
height = master.getHeight()


# Find the drain merge stage that reads a partition's drain: its row, and
# whether the partition feeds the stage's west or east buffer.
def merge_input(inst):
    net = inst.findITerm("drain_valid").getNet()
    if net is None:
        sys.exit(f"partitions: {inst.getName()}/drain_valid is not connected")
    for load in net.getITerms():
        name = load.getInst().getName()
        stage = re.search(r"g_merge\\?\[(\d+)\\?\]", name)
        side = re.search(r"u_(west|east)_buffer", name)
        if stage and side:
            return int(stage.group(1)), side.group(1)
    sys.exit(f"partitions: no drain merge stage reads {inst.getName()}/drain_valid")


# Turn the west column so that its pin edge faces the spine as well
pin_edges = set()
for mterm in master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            if box.xMin() <= 0:
                pin_edges.add("west")
            elif box.xMax() >= width:
                pin_edges.add("east")
            else:
                pin_edges.add("other")
if pin_edges != {"west"} and pin_edges != {"east"}:
    sys.exit(f"partitions: signal pins on {sorted(pin_edges)}, expected one vertical edge")
turn = {"west": "R0", "east": "MY"} if pin_edges == {"east"} else {"west": "MY", "east": "R0"}
print(f"partitions: pins on the {pin_edges.pop()} edge, west column {turn['west']}, east column {turn['east']}")

# Put the partitions' pins on the top's routing tracks
# Each pin layer's tracks repeat at their pitch, so a row is moved by the least amount that puts
# every pin centre of every horizontal pin layer on a track. Rows 0 and 2 at the plain pitch put
# the M4 pins half a track off, and the router found no access point for them (DRT-0073).
pin_centres = {}
for mterm in master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer.getDirection() == "HORIZONTAL":
                pin_centres.setdefault(layer.getName(), set()).add((box.yMin() + box.yMax()) // 2)
track_ys = {}
for name in pin_centres:
    grid = block.findTrackGrid(db.getTech().findLayer(name))
    if grid is None:
        sys.exit(f"partitions: no {name} tracks in the top")
    track_ys[name] = set(grid.getGridY())


def on_tracks(y):
    return all(y + centre in track_ys[name] for name, centres in pin_centres.items() for centre in centres)


# A row stays inside the core: the last row has under a track of room above it.
core = block.getCoreArea()


def snap_to_tracks(y):
    for step in range(0, 400):
        for candidate in (y + step, y - step):
            if core.yMin() <= candidate and candidate + height <= core.yMax() and on_tracks(candidate):
                return candidate
    sys.exit(f"partitions: no row position near {y / dbu:.3f} um puts the pins on tracks")


# Place row r above the south channel, west and east of the spine
taken = set()
for inst in partitions:
    row, side = merge_input(inst)
    if (row, side) in taken:
        sys.exit(f"partitions: two partitions drain into row {row} {side}")
    taken.add((row, side))
    x = die.xMin() if side == "west" else die.xMin() + width + spine
    y = snap_to_tracks(die.yMin() + channel + row * (height + channel))
    inst.setOrient(turn[side])
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if box.xMax() > die.xMax() or box.yMax() > die.yMax():
        sys.exit(f"partitions: {inst.getName()} leaves the die")
    print(f"partitions: {inst.getName()} row {row} {side} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) {turn[side]}")

odb.write_db(db, os.environ["OUT_DB"])
