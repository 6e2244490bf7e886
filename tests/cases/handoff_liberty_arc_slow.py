#!/usr/bin/env python3
# A bad Liberty view for the view check: the clock-to-output arc of one
# pin made a few ps slower, at every load and both edges.
# Usage: handoff_liberty_arc_slow.py IN.lib OUT.lib PIN PS
import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source) as file:
    lines = file.read().split("\n")

inside = False
arc = False
table = None
changed = 0
for number, line in enumerate(lines):
    named = re.match(r'\s*pin\("([^"]+)"\)', line)
    if named:
        inside = named.group(1) == pin
        arc = False
        continue
    if not inside:
        continue
    kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if kind:
        arc = kind.group(1) == "rising_edge"
        continue
    opened = re.match(r"\s*(\w+)\(\w+\)\s*\{", line)
    if opened:
        table = opened.group(1)
        continue
    values = re.match(r'(\s*values\(")([^"]*)("\).*)$', line)
    if arc and values and table in ("cell_rise", "cell_fall"):
        moved = ",".join(f"{float(value) + shift:.5f}" for value in values.group(2).split(","))
        lines[number] = values.group(1) + moved + values.group(3)
        changed += 1

if changed != 2:
    sys.exit(f"handoff_liberty_arc_slow: {pin} has {changed} clock-to-output tables in {source}, not 2")

with open(target, "w") as file:
    file.write("\n".join(lines))
print(f"{pin}: clock-to-output arc {shift:+.1f} ps in {target}")
