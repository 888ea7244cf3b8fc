# N-well taps of a merged GDS

import argparse
import sys

import klayout.db as db


def say(text):
    print(f"wells: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--nwell", default="1/0", help="n-well layer and datatype")
parser.add_argument("--tap-prefix", default="TAPCELL", help="name prefix of the tap cells")
args = parser.parse_args()

# Read the layout
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells")
top = tops[0]
layer, datatype = (int(part) for part in args.nwell.split("/"))
nwell_index = layout.find_layer(layer, datatype)
if nwell_index is None:
    fail(f"no layer {args.nwell} in {args.gds}")
say(f"reading {top.name} from {args.gds}")

# Merge every n-well, and collect those drawn inside tap cells
wells = db.Region()
taps = db.Region()
shapes = top.begin_shapes_rec(nwell_index)
while not shapes.at_end():
    polygon = shapes.shape().polygon.transformed(shapes.trans())
    wells.insert(polygon)
    if shapes.cell().name.startswith(args.tap_prefix):
        taps.insert(polygon)
    shapes.next()
wells.merge()
if wells.is_empty():
    fail(f"no n-well on {args.nwell}")
if taps.is_empty():
    fail(f"no n-well inside a cell named {args.tap_prefix}*")
say(f"{wells.count()} n-well regions, {taps.count()} tap n-wells")

# Report the regions that no tap reaches
untapped = wells.not_interacting(taps)
for polygon in list(untapped.each())[:5]:
    box = polygon.bbox()
    say(f"no tap: ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
        f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um")
if untapped.count():
    fail(f"{untapped.count()} of {wells.count()} n-well regions reach no tap in {top.name}")
say(f"PASS {top.name}: every one of {wells.count()} n-well regions reaches a tap")
