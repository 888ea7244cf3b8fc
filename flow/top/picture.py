# Top placement picture

import os
import re
import struct
import zlib

import numpy as np
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
die = block.getDieArea()

# Draw at 1.6 pixels a micron on white
scale = 1.6 / block.getDbUnitsPerMicron()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)


def fill(box, colour):
    left, right = int(box.xMin() * scale), max(int(box.xMax() * scale), int(box.xMin() * scale) + 1)
    bottom, top = int(box.yMin() * scale), max(int(box.yMax() * scale), int(box.yMin() * scale) + 1)
    image[height - top:height - bottom, left:right] = colour


# Colour the cells by the top unit they belong to
groups = [
    (r"^u_(act|grad|mask)_(skid|framer)|^u_drain_port|^input|^output|^g_credit", (40, 90, 200)),
    (r"^g_column\\?\[\d\\?\]\.u_(act|grad|mask)_|^u_act_south_high|^u_mask_slots", (30, 150, 60)),
    (r"^g_column\\?\[\d\\?\]\.u_merge_", (230, 130, 20)),
    (r"^u_(ring_node|registers|write_fifo|refresh_fifo)", (150, 60, 170)),
]
counts = {colour: 0 for _, colour in groups}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), (215, 215, 215))
        continue
    if master.getType() == "CORE_WELLTAP":
        continue
    colour = next((colour for pattern, colour in groups if re.search(pattern, inst.getName())), (60, 60, 60))
    counts[colour] = counts.get(colour, 0) + 1
    fill(inst.getBBox(), colour)
print("picture: " + ", ".join(f"{count} cells in rgb{colour}" for colour, count in counts.items()))

# Mark the overflowing gcells of a global route's congestion report in red
report = os.environ.get("CONGESTION_REPORT", "")
if report:
    gcell = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    microns = block.getDbUnitsPerMicron()
    marked = 0
    with open(report) as text:
        for overflow, *corners in gcell.findall(text.read()):
            x1, y1, x2, y2 = (int(float(value) * microns) for value in corners)
            fill(odb.Rect(x1 - microns // 2, y1 - microns // 2, x2 + microns // 2, y2 + microns // 2), (220, 30, 30))
            marked += 1
    if not marked:
        raise SystemExit(f"picture: no overflowing gcells read from {report}")
    print(f"picture: {marked} overflowing gcells marked from {report}")


# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\0" + image[row].tobytes() for row in range(height))
with open(os.environ["OUT_PNG"], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"picture: {width} x {height} pixels written to {os.environ['OUT_PNG']}")
