# Partition pin placement

import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return int(round(value * dbu))


# Sort ports into interface groups
groups = {name: [] for name in ("act", "control", "grad", "mask", "status", "scan", "drain")}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if name in ("clk", "rst_n", "scan_en"):
        groups["control"].append(bterm)
    elif name.startswith("act_in_"):
        groups["act"].append(bterm)
    elif name.startswith("grad_in_"):
        groups["grad"].append(bterm)
    elif name.startswith("mask_in_"):
        groups["mask"].append(bterm)
    elif name.startswith("drain_"):
        groups["drain"].append(bterm)
    elif name.startswith("scan_"):
        groups["scan"].append(bterm)
    else:
        groups["status"].append(bterm)


def bit_order(bterm):
    match = re.match(r"(.*)\[(\d+)\]$", bterm.getName())
    if match:
        return (1, match.group(1), int(match.group(2)))
    return (0, bterm.getName(), 0)


for members in groups.values():
    members.sort(key=bit_order)

# Read the pin layers and their tracks
layers = [tech.findLayer(name) for name in os.environ["PIN_LAYERS"].split()]
tracks = {}
for layer in layers:
    grid = block.findTrackGrid(layer)
    tracks[layer.getName()] = sorted(set(grid.getGridY()))
    if layer.getDirection() != "HORIZONTAL":
        sys.exit(f"pins: {layer.getName()} is not horizontal, so it cannot carry west-edge pins")
taken = {layer.getName(): set() for layer in layers}


def nearest_track(layer, y):
    candidates = tracks[layer]
    low, high = 0, len(candidates) - 1
    while low < high:
        middle = (low + high) // 2
        if candidates[middle] < y:
            low = middle + 1
        else:
            high = middle
    for step in range(len(candidates)):
        for index in (low - step, low + step):
            if 0 <= index < len(candidates) and index not in taken[layer]:
                neighbours = {index - 1, index + 1}
                if not neighbours & taken[layer]:
                    taken[layer].add(index)
                    return candidates[index]
    sys.exit(f"pins: no free track on {layer}")


def place(bterm, layer, y):
    track = nearest_track(layer.getName(), y)
    width = layer.getWidth()
    length = um(0.12)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, die.xMin(), track - width // 2, die.xMin() + length, track + width // 2)
    pin.setPlacementStatus("FIRM")


def spread(members, bottom, top):
    if not members:
        return
    pitch = (top - bottom) / len(members)
    for index, bterm in enumerate(members):
        place(bterm, layers[index % len(layers)], int(bottom + (index + 0.5) * pitch))


# Clock at the middle of the west edge, reset and scan enable beside it
middle = (die.yMin() + die.yMax()) // 2
gap = um(1.0)
clock_layer = layers[0]
for offset, name in ((0, "clk"), (-gap // 2, "rst_n"), (gap // 2, "scan_en")):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"pins: no port {name}")
    place(bterm, clock_layer, middle + offset)

# Activation inputs north of the clock, the rest south of it in data-flow order
edge = um(2.0)
spread(groups["act"], middle + gap, die.yMax() - edge)
south = groups["grad"] + groups["mask"] + groups["status"] + groups["scan"] + groups["drain"]
spread(south, die.yMin() + edge, middle - gap)

count = sum(1 for bterm in block.getBTerms() if bterm.getBPins())
print(f"pins: {count} pins on the west edge, layers {' '.join(layer.getName() for layer in layers)}")
for name, members in groups.items():
    if members:
        boxes = [bterm.getBPins()[0].getBBox() for bterm in members]
        low = min(box.yMin() for box in boxes) / dbu
        high = max(box.yMax() for box in boxes) / dbu
        print(f"pins: {name:<8} {len(members):4d} from y {low:7.2f} to {high:7.2f} um")

odb.write_db(db, os.environ["OUT_DB"])
