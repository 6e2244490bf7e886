#!/usr/bin/env python3
"""Stage hints for eqcheck on the B0 netlist, from A0's synthesis stages.

The B0 netlist is A0's layout with the ECO, so A0's stages match it except
for the two changes. Each stage that holds the credit compare and the tied
status bit gets both changes written in, and the ladder maps the flag to
the spare flop that the ECO used. eqcheck proves every step, so a wrong
hint makes the check fail, never pass.

Usage: eco_hints.py A0_STAGES OUT_DIR ECO_SPARE_MAP
"""
import csv
import os
import re
import sys

source, target, spare_map = sys.argv[1:4]

flop = None
with open(spare_map) as handle:
    for row in csv.DictReader(handle):
        if row['function'] == 'saturation flag':
            flop = row['instance']
if flop is None:
    sys.exit('eco_hints: no saturation flag in %s' % spare_map)

credit_rule = '''  wire b0_credits_high;
  assign b0_credits_high = \\u_stream_output/credits [2] | \\u_stream_output/credits [1];
  assign \\u_stream_output/credit_low  = \\u_stream_output/credits [3] | ~b0_credits_high;'''

flag_rule = '''  wire b0_flag_next;
  wire b0_clip01;
  wire b0_clip23;
  wire b0_any;
  wire b0_clear;
  wire b0_keep;
  wire b0_set;
  assign b0_clip01 = \\g_lane[0].u_lane/clip  | \\g_lane[1].u_lane/clip ;
  assign b0_clip23 = \\g_lane[2].u_lane/clip  | \\g_lane[3].u_lane/clip ;
  assign b0_any = b0_clip01 | b0_clip23;
  assign b0_clear = \\u_stream_input/status_push  & ~stall_output;
  assign b0_keep = \\u_stream_output/saturation_flag  & ~b0_clear;
  assign b0_set = b0_any | b0_keep;
  assign b0_flag_next = ~reset_output & b0_set;
  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) b0_flag_register (.CLK(%s),.D(b0_flag_next),.Q(\\u_stream_output/saturation_flag ));'''

needed = ['\\u_stream_output/credits ', 'reset_output', 'stall_output', '\\u_stream_input/status_push ',
          '\\g_lane[0].u_lane/clip ', '\\g_lane[3].u_lane/clip ']

os.makedirs(target, exist_ok=True)
patched = []
for name in sorted(os.listdir(source)):
    if not name.endswith('.v') or name == 'sized.v':
        continue
    with open(os.path.join(source, name)) as handle:
        text = handle.read()
    clock = re.search(r'\(\.CLK\(([^)]*)\),\.D\(reset_sample\),\.Q\(reset_output\)\)', text)
    if not clock or not all(('wire' in text and net in text) for net in needed):
        continue
    text, credits = re.subn(r'  assign \\u_stream_output/credit_low  = [^;]*;', lambda _: credit_rule, text)
    text, flags = re.subn(r'  assign \\u_stream_output/saturation_flag  = [^;]*;',
                          lambda _: flag_rule % clock.group(1), text)
    if credits != 1 or flags != 1:
        sys.exit('eco_hints: %s has %d credit compares and %d tied status bits' % (name, credits, flags))
    with open(os.path.join(target, name), 'w') as handle:
        handle.write(text)
    patched.append(name)

if not patched:
    sys.exit('eco_hints: no stage of %s holds both changes' % source)

# The ladder keeps only the stages that now hold both changes. The earlier
# ones still describe A0, and the sized netlist is the layout's own.
with open(os.path.join(source, 'ladder.txt')) as handle:
    ladder = handle.read().splitlines(True)
kept = []
for line in ladder:
    fields = line.split('\t')
    if fields[0] == 'stage' and fields[2] not in patched:
        continue
    kept.append(line)
kept.append('u_stream_output/saturation_flag\tkept\t%s\tQN\tinverted\t-\n' % flop)
with open(os.path.join(target, 'ladder.txt'), 'w') as handle:
    handle.write(''.join(kept))
for name in sorted(os.listdir(source)):
    if not name.endswith('.v') and name != 'ladder.txt':
        with open(os.path.join(source, name)) as handle:
            text = handle.read()
        with open(os.path.join(target, name), 'w') as handle:
            handle.write(text)
print('eco_hints: stages %s with both changes, flag on %s' % (' '.join(patched), flop))
