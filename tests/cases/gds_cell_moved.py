#!/usr/bin/env python3
# A bad revision for the XOR check: the GDS with one NAND2x1 instance moved
# by 1 um in x. Usage: gds_cell_moved.py IN.gds OUT.gds (klayout's Python)
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The first NAND2x1 in name and place order, so every run moves the same one
candidates = []
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("NAND2x1_ASAP7_75t_"):
        candidates.append((name, inst.trans.disp.x, inst.trans.disp.y, inst))
if not candidates:
    sys.exit("gds_cell_moved: no NAND2x1 instance in %s" % source)
candidates.sort(key=lambda item: item[:3])
name, x, y, inst = candidates[0]
inst.transform(db.Trans(db.Vector(round(1.0 / layout.dbu), 0)))
layout.write(target)
print("moved %s at (%.3f, %.3f) um by +1 um in x" % (name, x * layout.dbu, y * layout.dbu))
