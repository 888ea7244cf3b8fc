#!/usr/bin/env python3
# Synthesis cell count

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stat", help="stat -json output of the synthesised level")
parser.add_argument("--estimate", type=int, required=True)
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--out")
args = parser.parse_args()

design = json.load(open(args.stat))["design"]
by_type = design["num_cells_by_type"]

# Sort cells into Vt flavours, flops, macros and submodules
vt_names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
vt_count = {name: 0 for name in vt_names.values()}
macros = {}
flops = 0
for cell, count in by_type.items():
    match = re.match(r".*_ASAP7_75t_(L|R|SL)$", cell)
    if match:
        vt_count[vt_names[match.group(1)]] += count
        if re.match(r"(DFF|SDF|ASYNC)", cell):
            flops += count
    elif cell in args.macros:
        macros[cell] = count
cells = sum(vt_count.values())

lines = [
    f"cells        {cells}",
    f"estimate     {args.estimate}",
    f"ratio        {cells / args.estimate:.2f}",
    f"flops        {flops}",
]
for name, count in vt_count.items():
    share = 100.0 * count / cells if cells else 0.0
    lines.append(f"{name:<12} {count} ({share:.1f}%)")
for name, count in sorted(macros.items()):
    lines.append(f"{name:<12} {count}")
lines.append(f"area_um2     {design['area']:.1f} (cells and macros)")
text = "\n".join(lines) + "\n"
print(text, end="")
if args.out:
    open(args.out, "w").write(text)
