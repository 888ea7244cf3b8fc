# Bad case for the scan stitch check

import os
import sys

import odb

# Move one register's data input and one register's scan enable to other nets
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
if len(flops) < 2:
    sys.exit("case: fewer than two scan flops")
first, second = flops[0], flops[1]
data = first.findITerm("D")
data.disconnect()
data.connect(second.findITerm("QN").getNet())
print(f"case: {first.getName()}/D moved to {second.getName()}/QN")
enable = second.findITerm("SE")
enable.disconnect()
enable.connect(first.findITerm("QN").getNet())
print(f"case: {second.getName()}/SE moved to {first.getName()}/QN")
odb.write_db(db, os.environ["OUT_DB"])
