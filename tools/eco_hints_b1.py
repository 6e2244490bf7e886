#!/usr/bin/env python3
"""Stage hints for eqcheck on the B1 netlist, from B0's stage hints.

B1 is B0's layout with the clip count, so B0's hints match it except for
the count. Each of B0's stages gets the step and count registers written
in, and the write port's status bits [22] to [29] read the count in place
of the old status registers, which stay with nothing reading them. The
ladder maps the nine registers to the spare flops that the ECO used.
eqcheck proves every step, so a wrong hint makes the check fail, never
pass.

Usage: eco_hints_b1.py B0_STAGES OUT_DIR ECO_SPARE_MAP [--polarity inverted|same]
"""
import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('target')
parser.add_argument('spare_map')
# An SDFH has only QN: with D given the register's next value, QN holds its
# complement.
parser.add_argument('--polarity', choices=['inverted', 'same'], default='inverted')
options = parser.parse_args()

BITS = 8

# Spare flops of the count
flops = {}
with open(options.spare_map) as handle:
    for row in csv.DictReader(handle):
        function = row.get('function', '').strip()
        if function in ('count_step', 'count step'):
            flops['u_stream_output/count_step'] = row
        match = re.fullmatch(r'clip_count\[(\d)\]|clip count bit (\d)', function)
        if match:
            flops['u_stream_output/clip_count[%s]' % (match.group(1) or match.group(2))] = row
wanted = ['u_stream_output/count_step'] + ['u_stream_output/clip_count[%d]' % bit for bit in range(BITS)]
missing = [name for name in wanted if name not in flops]
if missing:
    sys.exit('eco_hints_b1: %s has no spare flop for %s' % (options.spare_map, ', '.join(missing)))
for name in wanted:
    if not flops[name]['cell'].startswith('SDF'):
        sys.exit('eco_hints_b1: %s of %s is a %s, not a flop' % (flops[name]['instance'], name, flops[name]['cell']))

declarations = '''  wire \\u_stream_output/count_step ;
  wire [7:0] \\u_stream_output/clip_count ;'''

count = ['  wire b1_any;', '  wire b1_advance;', '  wire b1_clear;', '  wire b1_keep;', '  wire b1_step_next;',
         '  wire b1_saturated;', '  wire b1_bump;', '  wire [7:0] b1_all_ones;', '  wire [7:0] b1_count_next;']
count += [
    '  assign b1_any = \\g_lane[0].u_lane/clip  | \\g_lane[1].u_lane/clip  | \\g_lane[2].u_lane/clip  | \\g_lane[3].u_lane/clip ;',
    '  assign b1_advance = ~stall_output;',
    '  assign b1_clear = \\u_stream_input/status_push  & b1_advance;',
    '  assign b1_keep = ~(reset_output | b1_clear);',
    '  assign b1_step_next = ~reset_output & b1_any & b1_advance;',
    '  assign b1_all_ones[0] = 1\'b1;',
]
for bit in range(1, BITS):
    count.append('  assign b1_all_ones[%d] = b1_all_ones[%d] & \\u_stream_output/clip_count [%d];' % (bit, bit - 1, bit - 1))
count.append('  assign b1_saturated = b1_all_ones[7] & \\u_stream_output/clip_count [7];')
count.append('  assign b1_bump = \\u_stream_output/count_step  & ~b1_saturated;')
count.append('  assign b1_count_next[0] = ~reset_output & ((b1_keep & \\u_stream_output/clip_count [0]) ^ '
             '(\\u_stream_output/count_step  & (b1_clear | ~b1_saturated)));')
for bit in range(1, BITS):
    count.append('  assign b1_count_next[%d] = b1_keep & (\\u_stream_output/clip_count [%d] ^ (b1_bump & b1_all_ones[%d]));'
                 % (bit, bit, bit))
register = ('  \\$dff  #(.CLK_POLARITY(1\'h1),.WIDTH(32\'d1)) %s (.CLK(%s),.D(%s),.Q(%s));')

needed = ['reset_output', 'stall_output', '\\u_stream_input/status_push ', '\\u_stream_output/saturation_flag ',
          '\\g_lane[0].u_lane/clip ', '\\g_lane[1].u_lane/clip ', '\\g_lane[2].u_lane/clip ', '\\g_lane[3].u_lane/clip ']
status_bit = re.compile(r'\\u_stream_input/status_word \[(2[2-9])\]')

os.makedirs(options.target, exist_ok=True)
with open(os.path.join(options.source, 'ladder.txt')) as handle:
    ladder = handle.read().splitlines(True)
stages = [line.split('\t')[2] for line in ladder if line.split('\t')[0] == 'stage']
if not stages:
    sys.exit('eco_hints_b1: the ladder of %s names no stage' % options.source)

for name in stages:
    with open(os.path.join(options.source, name)) as handle:
        text = handle.read()
    if 'b0_flag_register' not in text:
        sys.exit('eco_hints_b1: %s holds no flag of B0' % name)
    if not all(net in text for net in needed):
        sys.exit('eco_hints_b1: %s lacks one of %s' % (name, ', '.join(needed)))
    if 'u_stream_output/clip_count' in text or 'u_stream_output/count_step' in text:
        sys.exit('eco_hints_b1: %s already holds a count' % name)
    clock = re.search(r'b0_flag_register \(\.CLK\(([^)]*)\)', text).group(1)

    # Write port
    # Only assignments read the old status bits. Their registers and the
    # aliases that keep their names stay as they are.
    lines = text.splitlines(True)
    moved = dict.fromkeys(range(22, 30), 0)
    for number, line in enumerate(lines):
        if '\\u_stream_input/status_word [' not in line:
            continue
        head = line.lstrip()
        if head.startswith('wire ') or head.startswith('\\$dffe '):
            continue
        if not head.startswith('assign '):
            sys.exit('eco_hints_b1: %s reads a status bit outside an assignment: %s' % (name, line.strip()))
        left, right = line.split('=', 1)
        if left.strip().startswith('assign \\q$u_stream_input.status_word['):
            continue

        def to_count(match):
            moved[int(match.group(1))] += 1
            return '\\u_stream_output/clip_count [%d]' % (int(match.group(1)) - 22)
        lines[number] = left + '=' + status_bit.sub(to_count, right)
    unread = [str(bit) for bit, uses in moved.items() if uses == 0]
    if unread:
        sys.exit('eco_hints_b1: %s reads no status bit %s at its write port' % (name, ', '.join(unread)))
    text = ''.join(lines)

    # Count registers, after B0's flag
    text, declared = re.subn(r'(  wire \\u_stream_output/saturation_flag ;\n)', lambda match: match.group(1) + declarations + '\n', text)
    block = count + [register % ('b1_step_register', clock, 'b1_step_next', '\\u_stream_output/count_step ')]
    block += [register % ('b1_count_register_%d' % bit, clock, 'b1_count_next[%d]' % bit,
                          '\\u_stream_output/clip_count [%d]' % bit) for bit in range(BITS)]
    text, placed = re.subn(r'(  \\\$dff  [^\n]* b0_flag_register [^\n]*\n)', lambda match: match.group(1) + '\n'.join(block) + '\n', text)
    if declared != 1 or placed != 1:
        sys.exit('eco_hints_b1: %s has %d flag declarations and %d flag registers' % (name, declared, placed))
    with open(os.path.join(options.target, name), 'w') as handle:
        handle.write(text)
    print('eco_hints_b1: %s, write port moved to the count on %s uses'
          % (name, ' '.join('%d:%d' % item for item in sorted(moved.items()))))

# Ladder
kept = list(ladder)
for name in wanted:
    kept.append('%s\tkept\t%s\tQN\t%s\t-\n' % (name, flops[name]['instance'], options.polarity))
with open(os.path.join(options.target, 'ladder.txt'), 'w') as handle:
    handle.write(''.join(kept))
for name in sorted(os.listdir(options.source)):
    if name not in stages and name != 'ladder.txt':
        with open(os.path.join(options.source, name)) as handle:
            text = handle.read()
        with open(os.path.join(options.target, name), 'w') as handle:
            handle.write(text)
print('eco_hints_b1: step on %s, count on %s' % (flops[wanted[0]]['instance'],
                                                 ' '.join(flops[name]['instance'] for name in wanted[1:])))
