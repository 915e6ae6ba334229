# $PYTHON_EXE make_gds.py OUT.gds KIND: a small two-level layout on M1 to M7, with KIND adding one fault
# (clean, m8 box, m9_text, v7_other_datatype, unknown layer 200/0)
import sys

import klayout.db as kdb

path, kind = sys.argv[1:3]
layout = kdb.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("INVx1_ASAP7_75t_R")
top = layout.create_cell("evq")


def box(target, layer, datatype, x0, y0, x1, y1):
    target.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(x0, y0, x1, y1))


# a cell with device layers, M1, its pin and label
for layer, datatype in ((1, 0), (2, 0), (7, 0), (11, 0), (18, 0), (19, 0), (19, 251), (100, 0), (235, 5)):
    box(cell, layer, datatype, 0.0, 0.0, 0.216, 0.27)
cell.shapes(layout.layer(19, 2)).insert(kdb.DText("A", 0.1, 0.1))

# the block: placed cells, a strap on each layer up to M7, vias, a supply pin and its label
for column in range(4):
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(column * 0.216, 0.0)))
for layer in (20, 30, 40, 50, 60, 70, 21, 25, 35, 45, 55, 65):
    box(top, layer, 0, 0.0, 0.0, 0.864, 0.27)
box(top, 70, 251, 0.0, 0.0, 0.864, 0.27)
top.shapes(layout.layer(70, 2)).insert(kdb.DText("VDD", 0.4, 0.1))
box(top, 235, 0, 0.0, 0.0, 0.864, 0.27)

faults = {
    "m8": lambda: box(top, 80, 0, 0.0, 0.0, 0.864, 0.27),
    "m9_text": lambda: top.shapes(layout.layer(90, 2)).insert(kdb.DText("VSS", 0.4, 0.1)),
    "v7_other_datatype": lambda: box(cell, 75, 7, 0.0, 0.0, 0.036, 0.036),
    "unknown": lambda: box(top, 200, 0, 0.0, 0.0, 0.864, 0.27),
}
if kind != "clean":
    faults[kind]()
layout.write(path)
