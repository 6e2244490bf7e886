#!/usr/bin/env python3
# A bad GDS for the XOR check: a copy with one box on 31/0, the layer that the
# kit's layer map does not name and on which the merge drew the placement
# regions. Usage: gds_unnamed_layer.py IN.gds OUT.gds (klayout's Python)
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The same box in every copy, so that the layer is unchanged between two of them
box = db.DBox(20.0, 20.0, 40.0, 30.0)
top.shapes(layout.layer(31, 0)).insert(box)
layout.write(target)
print("added %s on 31/0 in %s" % (box, top.name))
