"""Writes a small GDS with one SLVT cell reference, for scripts/count_vt.py to reject."""

import sys

import klayout.db as db

layout = db.Layout()
top = layout.create_cell("vt_slvt_case")
for index, name in enumerate(["INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_SL", "TAPCELL_ASAP7_75t_R"]):
    cell = layout.create_cell(name)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(index * 1000, 0)))
layout.write(sys.argv[1])
