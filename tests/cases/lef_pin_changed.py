#!/usr/bin/env python3
# A bad abstract for the LEF comparison: a copy of a LEF with one pin moved
# or renamed, every other line unchanged
#
# Usage: lef_pin_changed.py IN.lef OUT.lef --pin NAME (--move DX DY | --rename NEW)
# DX and DY are in microns.
import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
change = parser.add_mutually_exclusive_group(required=True)
change.add_argument("--move", nargs=2, type=Decimal, metavar=("DX", "DY"))
change.add_argument("--rename")
arguments = parser.parse_args()

with open(arguments.source) as file:
    lines = file.read().split("\n")

rect = re.compile(r"^(\s*RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s*;.*)$")
inside = False
changed = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", arguments.pin]:
        inside = True
        if arguments.rename:
            lines[number] = line.replace(arguments.pin, arguments.rename)
            changed += 1
        continue
    if not inside:
        continue
    if words[:2] == ["END", arguments.pin]:
        inside = False
        if arguments.rename:
            lines[number] = line.replace(arguments.pin, arguments.rename)
        continue
    match = rect.match(line)
    if arguments.move and match:
        dx, dy = arguments.move
        x1, y1, x2, y2 = (Decimal(value) for value in match.group(2, 3, 4, 5))
        lines[number] = "%s%s %s %s %s%s" % (match.group(1), x1 + dx, y1 + dy, x2 + dx, y2 + dy, match.group(6))
        changed += 1

if not changed:
    sys.exit("lef_pin_changed: no pin %s with shapes in %s" % (arguments.pin, arguments.source))

with open(arguments.target, "w") as file:
    file.write("\n".join(lines))
