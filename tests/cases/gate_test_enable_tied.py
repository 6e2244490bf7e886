#!/usr/bin/env python3
# A bad netlist for the clock gates' test-enable check: a copy of a flat
# netlist with the SE pin of one clock gate tied low, every other line
# unchanged
#
# Usage: gate_test_enable_tied.py IN.v OUT.v --gate INSTANCE
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--gate", required=True)
arguments = parser.parse_args()

with open(arguments.source) as file:
    text = file.read()

# The instance is named escaped or plain, and its connections run to the
# statement's semicolon.
name = re.escape(arguments.gate)
instance = re.compile(r"\bICG\w*\s+(?:\\%s\s|%s\s*\()[^;]*;" % (name, name))
found = instance.search(text)
if not found:
    sys.exit("gate_test_enable_tied: no clock gate %s in %s" % (arguments.gate, arguments.source))
statement, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", found.group(0))
if count != 1:
    sys.exit("gate_test_enable_tied: clock gate %s has %d SE pins" % (arguments.gate, count))

with open(arguments.target, "w") as file:
    file.write(text[:found.start()] + statement + text[found.end():])
