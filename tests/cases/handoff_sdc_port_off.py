#!/usr/bin/env python3
# A bad hand-off SDC for the port-slack check: one output's max delay moved
# by a few ps, written as an override after the line that sets it.
# Usage: handoff_sdc_port_off.py IN.sdc OUT.sdc PORT PS
import fnmatch
import re
import sys

source, target, port, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source) as file:
    lines = file.read().splitlines()

pattern = re.compile(r"^set_output_delay -clock (\S+) -max (-?[0-9.]+) \[get_ports \{?([^}\]]*)\}?\]$")
for number, line in enumerate(lines):
    match = pattern.match(line.strip())
    if match and any(fnmatch.fnmatchcase(port, name) for name in match.group(3).split()):
        clock, value = match.group(1), float(match.group(2))
        lines.insert(number + 1, f"set_output_delay -clock {clock} -max {value + shift:.3f} [get_ports {port}]")
        break
else:
    sys.exit(f"handoff_sdc_port_off: no max output delay of {port} in {source}")

with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"{port}: max output delay {value:.3f} ps moved to {value + shift:.3f} ps")
