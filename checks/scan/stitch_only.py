# Scan stitch difference check

import argparse
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--enable", default="scan_en")
args = parser.parse_args()


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"stitch: no block in {path}")
    return db, block


def connections(block):
    table = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            table[(inst.getName(), iterm.getMTerm().getName())] = net.getName() if net else None
    return table


def scan_out_buffer(block, name):
    inst = block.findInst(name)
    if inst is None or not inst.getMaster().getName().startswith("BUF"):
        return False
    net = inst.findITerm("Y").getNet()
    return net is not None and any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms())


# Read both netlists
_, before = read(args.before)
after_db, after = read(args.after)
print(f"stitch: {args.before} against {args.after}")
old = connections(before)
new = connections(after)

# Sort every changed pin
changes = Counter()
problems = []
for key in sorted(set(old) | set(new)):
    if old.get(key) == new.get(key):
        continue
    inst, pin = key
    if key not in new and before.findInst(inst).getMaster().getType().startswith("CORE_TIE"):
        changes["tie cells removed"] += 1
    elif key in old and key in new and pin == "SI":
        changes["scan inputs"] += 1
    elif key in old and key in new and pin == "A" and scan_out_buffer(after, inst):
        changes["scan_out port buffers"] += 1
    else:
        problems.append(f"{inst}/{pin}: {old.get(key)} -> {new.get(key)}")
for kind, count in sorted(changes.items()):
    print(f"stitch: {count} {kind}")

# Trace every scan enable to the enable port through buffers
enables = 0
for inst in after.getInsts():
    iterm = inst.findITerm("SE")
    if iterm is None or inst.getMaster().isBlock():
        continue
    enables += 1
    net = iterm.getNet()
    for _ in range(64):
        if net is None or net.getBTerms():
            break
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            net = None
            break
        net = drivers[0].getInst().findITerm("A").getNet()
    if net is None or args.enable not in [bterm.getName() for bterm in net.getBTerms()]:
        problems.append(f"{inst.getName()}/SE: not driven from {args.enable} through buffers")
print(f"stitch: {enables} scan enables traced")

# Report and judge
if not changes["scan inputs"]:
    problems.append("no scan input changed, so nothing was stitched")
for line in problems[:20]:
    print(f"stitch: FAIL {line}")
if problems:
    sys.exit(f"stitch: {len(problems)} changes beyond the scan inputs and scan_out drivers")
print("stitch: PASS, only scan inputs and scan_out drivers changed, and every scan enable follows "
      f"{args.enable}")
