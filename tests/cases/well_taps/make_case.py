# Two-row n-well case for the well tap check

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
nwell = layout.layer(1, 0)

# Draw a tap cell and a plain cell, each with its own n-well
tap = layout.create_cell("TAPCELL_ASAP7_75t_R")
tap.shapes(nwell).insert(db.Box(0, 135, 216, 270))
logic = layout.create_cell("INVx1_ASAP7_75t_R")
logic.shapes(nwell).insert(db.Box(0, 135, 216, 270))

# Fill two rows with logic, and tap the first row, or both with "good"
top = layout.create_cell("well_case")
for row in range(2):
    for column in range(1, 20):
        top.insert(db.CellInstArray(logic.cell_index(), db.Trans(db.Point(column * 216, row * 540))))
    if row == 0 or sys.argv[2] == "good":
        top.insert(db.CellInstArray(tap.cell_index(), db.Trans(db.Point(0, row * 540))))
layout.write(sys.argv[1])
