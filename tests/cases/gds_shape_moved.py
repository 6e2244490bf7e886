#!/usr/bin/env python3
# A bad GDS for the release check: a copy with one routing shape of the top
# cell moved. Usage: gds_shape_moved.py IN.gds OUT.gds --layer 30/0 --move DX DY
# (in um, klayout's Python)
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="30/0")
parser.add_argument("--move", nargs=2, type=float, default=[0.001, 0.0], metavar=("DX", "DY"))
options = parser.parse_args()

layout = db.Layout()
layout.read(options.source)
top = layout.top_cell()
number, datatype = (int(part) for part in options.layer.split("/"))
index = layout.find_layer(number, datatype)
if index is None or top.shapes(index).is_empty():
    sys.exit(f"gds_shape_moved: no shape on {options.layer} in {top.name} of {options.source}")

# The lowest-left shape, so that every run moves the same one
shapes = sorted(top.shapes(index).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom, str(shape)))
shape = shapes[0]
before = str(shape)
shape.transform(db.DTrans(*options.move))
layout.write(options.target)
print(f"moved {before} on {options.layer} in {top.name} by ({options.move[0]}, {options.move[1]}) um")
