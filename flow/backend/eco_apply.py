# Threshold-voltage ECO: swaps

import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()

# Make each listed swap, only between flavours of one cell
swap_list = os.path.join(os.environ["BUILD_DIR"], "tmp", "eco_swaps.txt")
swapped = 0
with open(swap_list) as lines:
    for line in lines:
        name, master_name = line.split()
        inst = block.findInst(name)
        master = db.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"eco: {name} or {master_name} not found")
        old_name = inst.getMaster().getName()
        if re.sub(r"_(R|L|SL)$", "", old_name) != re.sub(r"_(R|L|SL)$", "", master_name):
            sys.exit(f"eco: {name} would change from {old_name} to another cell, {master_name}")
        inst.swapMaster(master)
        swapped += 1
print(f"eco: {swapped} cells swapped on the routed database, no wire changed")

odb.write_db(db, os.environ["OUT_DB"])
