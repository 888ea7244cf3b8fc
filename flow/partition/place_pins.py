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


def bit_order(bterm):
    match = re.match(r"(.*)\[(\d+)\]$", bterm.getName())
    if match:
        return (match.group(1), int(match.group(2)))
    return (bterm.getName(), 0)


def ports(pattern, low=None, high=None):
    found = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or not re.fullmatch(pattern, bterm.getName()):
            continue
        index = bit_order(bterm)[1]
        if low is not None and not low <= index <= high:
            continue
        found.append(bterm)
    return sorted(found, key=bit_order)


# Order the ports along the pin edge, from the spine side outwards
# Each activation channel's data lies under its pair of macros, the mask next to the mask macro on
# the spine side, and the gradient and the drain next to the gradient and accumulator macros on the
# outer side. The clock goes between the two halves, at the middle of the edge.
channel_bits = 64
spine_side = (ports(r"mask_in_.*")
              + ports(r"act_in_(valid|end|discard|drop|user.*)")
              + ports(r"act_in_data.*", 0, channel_bits - 1)
              + ports(r"act_in_data.*", channel_bits, 2 * channel_bits - 1))
middle = ports(r"rst_n") + ports(r"clk") + ports(r"scan_en")
outer_side = (ports(r"act_in_data.*", 2 * channel_bits, 3 * channel_bits - 1)
              + ports(r"act_in_data.*", 3 * channel_bits, 4 * channel_bits - 1)
              + ports(r"grad_in_.*")
              + ports(r"drain_.*")
              + ports(r"(act_credit|grad_credit|slot_release.*|error_event.*)")
              + ports(r"scan_(in|out).*"))
ordered = spine_side + middle + outer_side
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
missing = {bterm.getName() for bterm in signal_ports} - {bterm.getName() for bterm in ordered}
if missing or len(ordered) != len(signal_ports):
    sys.exit(f"pins: ports outside the order: {sorted(missing)[:8]}")

# Read the pin layer and its tracks
layer = tech.findLayer(os.environ["PIN_LAYERS"].split()[0])
if layer.getDirection() != "VERTICAL":
    sys.exit(f"pins: {layer.getName()} is not vertical, so it cannot carry pins on the south edge")
tracks = sorted(set(block.findTrackGrid(layer).getGridX()))

# Keep the pins off the top's M5 power straps
# The top's M5 straps cross the pin channels, and a pin under one could not be reached. The top
# draws them symmetric about its spine, so they stand at the same distance from the spine end in
# both columns.
strap_pitch = um(float(os.environ["PIN_STRAP_PITCH"]))
strap_centre = um(float(os.environ["PIN_STRAP_CENTRE"]))
strap_keepout = um(float(os.environ["PIN_STRAP_KEEPOUT"]))


def under_strap(x):
    offset = (x - die.xMin() - strap_centre) % strap_pitch
    return min(offset, strap_pitch - offset) < strap_keepout


tracks = [x for x in tracks if not under_strap(x)]
taken = set()


def nearest_track(x):
    low, high = 0, len(tracks) - 1
    while low < high:
        centre = (low + high) // 2
        if tracks[centre] < x:
            low = centre + 1
        else:
            high = centre
    for step in range(len(tracks)):
        for index in (low - step, low + step):
            if 0 <= index < len(tracks) and index not in taken and not {index - 1, index + 1} & taken:
                taken.add(index)
                return tracks[index]
    sys.exit(f"pins: no free track on {layer.getName()}")


def place(bterm, x):
    track = nearest_track(x)
    half_width = layer.getWidth() // 2
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, track - half_width, die.yMin(), track + half_width, die.yMin() + um(0.12))
    pin.setPlacementStatus("FIRM")
    return track


def spread(members, low, high):
    pitch = (high - low) / max(1, len(members))
    for index, bterm in enumerate(members):
        place(bterm, int(low + (index + 0.5) * pitch))


# Put the clock at the middle, reset and scan enable one micron either side
centre = (die.xMin() + die.xMax()) // 2
gap = um(1.0)
place(middle[1], centre)
place(middle[0], centre - gap)
place(middle[2], centre + gap)

# Spread each half over its side of the edge
# The top keeps a crossing zone free of cells beside its spine, which is this edge's west end in
# both columns, so the pins start beyond it and the top's register under each pin stands outside.
edge = um(2.0)
spine_end = um(float(os.environ["PIN_SPINE_KEEPOUT"]))
spread(spine_side, die.xMin() + spine_end, centre - 2 * gap)
spread(outer_side, centre + 2 * gap, die.xMax() - edge)

# Report the groups
print(f"pins: {len(ordered)} pins on the south edge, layer {layer.getName()}, clk at x {centre / dbu:.3f} um")
groups = {}
for bterm in ordered:
    name = bit_order(bterm)[0]
    key = re.sub(r"_(valid|end|discard|drop|user|tag|slot|data|last|credit|id)$", "", name)
    if name.startswith("act_in_data"):
        key = f"act_in_data{bit_order(bterm)[1] // channel_bits}"
    groups.setdefault(key, []).append(bterm)
for key, members in groups.items():
    boxes = [bterm.getBPins()[0].getBBox() for bterm in members]
    low = min(box.xMin() for box in boxes) / dbu
    high = max(box.xMax() for box in boxes) / dbu
    print(f"pins: {key:<16} {len(members):4d} from x {low:7.2f} to {high:7.2f} um")

odb.write_db(db, os.environ["OUT_DB"])
