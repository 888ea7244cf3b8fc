# Top scan flop swap

import os
import re
import sys
from collections import Counter

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan: no scan_en port net")
enable_net = scan_enable.getNet()
supplies = {"VDD": block.findNet("VDD"), "VSS": block.findNet("VSS")}

# Replace every DFFHQN with the SDFH of the same drive and Vt
# SI stays open until the flops are placed, when the chains are stitched by location.
flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
swapped = Counter()
left = Counter()
for inst in list(block.getInsts()):
    master = inst.getMaster()
    match = flop.match(master.getName())
    if not match:
        if master.isSequential() and not master.isBlock() and not master.getName().startswith(("ICG", "SDF")):
            left[master.getName()] += 1
        continue
    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if scan_master is None:
        sys.exit(f"scan: no scan twin for {master.getName()}")
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
    name = inst.getName()
    dont_touch = inst.isDoNotTouch()
    odb.dbInst.destroy(inst)

    scan_flop = odb.dbInst.create(block, scan_master, name)
    for pin in ("D", "CLK", "QN", "VDD", "VSS"):
        net = nets.get(pin) or supplies.get(pin)
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(enable_net)
    scan_flop.setDoNotTouch(dont_touch)
    swapped[scan_master.getName()] += 1

print(f"scan: swapped {sum(swapped.values())} flops, scan_en now has {len(enable_net.getITerms())} loads")
for name, count in sorted(swapped.items()):
    print(f"scan:   {name:<24} {count}")
if left:
    sys.exit(f"scan: left without a scan twin: {dict(left)}")

odb.write_db(db, os.environ["OUT_DB"])
