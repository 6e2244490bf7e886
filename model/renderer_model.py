#!/usr/bin/env python3
"""Bit-exact reference model of the renderer."""

import sys

WIDTH = 512
BEATS = 128
PIXELS_PER_BEAT = 4

REGISTER_NAMES = (
    'ACROSS_KERNEL',
    'ALONG_KERNEL',
    'PRINT_THRESHOLD',
    'MARGIN_THRESHOLD',
    'LEVEL1_KERNEL',
    'LEVEL2_KERNEL',
    'LEVEL3_KERNEL',
    'LOADING_WEIGHTS',
)

ADDRESSES = {name: address for address, name in enumerate(REGISTER_NAMES)}

DEFAULTS = {
    'ACROSS_KERNEL': 0x010E3E66,
    'ALONG_KERNEL': 0x010E3E66,
    'PRINT_THRESHOLD': 0x00008000,
    'MARGIN_THRESHOLD': 0x00008000,
    'LEVEL1_KERNEL': 0x00000146,
    'LEVEL2_KERNEL': 0x00000146,
    'LEVEL3_KERNEL': 0x00000146,
    'LOADING_WEIGHTS': 0x00F8F0E8,
}

# status word bits
STATUS_UNKNOWN_ADDRESS = 1 << 16
STATUS_SHORT_LINE = 1 << 17
STATUS_LONG_LINE = 1 << 18
STATUS_EARLY_SWATH_END = 1 << 19
STATUS_CONFIG_IN_SWATH = 1 << 20
STATUS_CUT_PACKET = 1 << 21
STATUS_SATURATION = 1 << 31
STATUS_CLIP_COUNT = 22
CLIP_COUNT_MAX = 255

RESPINS = ('A0', 'B0', 'B1')

# level k: scale s = 2^k and blur shift q_k
LEVEL_SCALES = (2, 4, 8)
LEVEL_SHIFTS = (2, 4, 6)


# Configuration

def _register_values(registers):
    values = dict(DEFAULTS)
    for key, value in registers.items():
        name = REGISTER_NAMES[key] if isinstance(key, int) else key
        if name not in DEFAULTS:
            raise KeyError('unknown register %r' % (key,))
        values[name] = value & 0xFFFFFFFF
    return values


def _byte(value, index):
    return (value >> (8 * index)) & 0xFF


def _signed_byte(value, index):
    byte = _byte(value, index)
    return byte - 256 if byte & 0x80 else byte


def decode_config(registers):
    values = _register_values(registers)
    fields = {}
    for i in range(4):
        fields['k%d' % i] = _byte(values['ACROSS_KERNEL'], i)
        fields['m%d' % i] = _byte(values['ALONG_KERNEL'], i)
    fields['print_threshold'] = values['PRINT_THRESHOLD'] & 0xFFFF
    fields['margin_threshold'] = values['MARGIN_THRESHOLD'] & 0xFFFF
    for level in (1, 2, 3):
        word = values['LEVEL%d_KERNEL' % level]
        fields['level%d' % level] = (word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0xF)
    for i in range(3):
        fields['a%d' % (i + 1)] = _signed_byte(values['LOADING_WEIGHTS'], i)
    return fields


# Arithmetic stages

def _diffusion_across(line, k0, k1, k2, k3):
    padded = [line[0]] * 3 + list(line) + [line[-1]] * 3
    return [
        t if (t := (k0 * c + k1 * (l1 + r1) + k2 * (l2 + r2) + k3 * (l3 + r3) + 8) >> 4) < 65535 else 65535
        for l3, l2, l1, c, r1, r2, r3 in zip(
            padded, padded[1:], padded[2:], padded[3:], padded[4:], padded[5:], padded[6:])
    ]


def _diffusion_along(h, m0, m1, m2, m3):
    last = len(h) - 1
    resist = []
    for y in range(len(h)):
        taps = [h[min(max(y + j, 0), last)] for j in range(-3, 4)]
        resist.append([
            t if (t := (m0 * c + m1 * (u1 + d1) + m2 * (u2 + d2) + m3 * (u3 + d3) + 128) >> 8) < 65535 else 65535
            for u3, u2, u1, c, d1, d2, d3 in zip(*taps)
        ])
    return resist


def _decimate(level):
    last = len(level) - 1
    coarse = []
    for row in range(0, last + 1, 2):
        pairs = [a + b for a, b in zip(level[row], level[min(row + 1, last)])]
        coarse.append([a + b for a, b in zip(pairs[0::2], pairs[1::2])])
    return coarse


def _blur(density, weights, shift):
    w0, w1, w2 = weights
    across = []
    for row in density:
        padded = [row[0]] * 2 + row + [row[-1]] * 2
        across.append([
            w0 * c + w1 * (l1 + r1) + w2 * (l2 + r2)
            for l2, l1, c, r1, r2 in zip(padded, padded[1:], padded[2:], padded[3:], padded[4:])
        ])

    half = 1 << (shift - 1)
    last = len(density) - 1
    blurred = []
    for y in range(last + 1):
        taps = [across[min(max(y + j, 0), last)] for j in range(-2, 3)]
        blurred.append([
            t if (t := (w0 * c + w1 * (u1 + d1) + w2 * (u2 + d2) + half) >> shift) < 255 else 255
            for u2, u1, c, d1, d2 in zip(*taps)
        ])
    return blurred


def _phases(count, scale, limit):
    # (first, second, fraction) of each full-resolution index along one axis
    span = 2 * scale
    phases = []
    for index in range(count):
        t = 2 * index + 1 - scale
        first = t // span
        fraction = t - span * first
        phases.append((min(max(first, 0), limit - 1), min(max(first + 1, 0), limit - 1), fraction))
    return phases


def _upsample(blurred, scale, lines):
    # Rows are blended first and columns second. In integers this equals the
    # specification's order, because both give the same bilinear sum.
    span = 2 * scale
    columns = _phases(WIDTH, scale, len(blurred[0]))
    upsampled = []
    for top, bottom, fy in _phases(lines, scale, len(blurred)):
        gy = span - fy
        blend = [gy * a + fy * b for a, b in zip(blurred[top], blurred[bottom])]
        upsampled.append([(span - fx) * blend[left] + fx * blend[right] for left, right, fx in columns])
    return upsampled


# Swath

def _check_pixels(pixels):
    if not pixels:
        raise ValueError('a swath has at least one line')
    for y, line in enumerate(pixels):
        if len(line) != WIDTH:
            raise ValueError('line %d has %d pixels, not %d' % (y, len(line), WIDTH))
        if min(line) < 0 or max(line) > 4095:
            raise ValueError('line %d has a pixel outside 0 to 4095' % y)


def swath_arrays(pixels, registers=DEFAULTS):
    _check_pixels(pixels)
    fields = decode_config(registers)
    lines = len(pixels)
    arrays = {}

    # diffusion
    k = [fields['k%d' % i] for i in range(4)]
    m = [fields['m%d' % i] for i in range(4)]
    h = [_diffusion_across(line, *k) for line in pixels]
    r = _diffusion_along(h, *m)
    arrays['h'] = h
    arrays['r'] = r

    # density pyramid
    threshold = fields['print_threshold']
    density = [[1 if value >= threshold else 0 for value in row] for row in r]
    arrays['d'] = density
    for level in (1, 2, 3):
        density = _decimate(density)
        scale = LEVEL_SCALES[level - 1]
        blurred = _blur(density, fields['level%d' % level], LEVEL_SHIFTS[level - 1])
        arrays['D%d' % level] = density
        arrays['B%d' % level] = blurred
        arrays['U%d' % level] = _upsample(blurred, scale, lines)

    # loading and margin
    g1 = 16 * fields['a1']
    g2 = 4 * fields['a2']
    g3 = fields['a3']
    margin_threshold = fields['margin_threshold']
    loading = []
    margin_raw = []
    scaled = []
    margins = []
    clips = []
    for r_row, u1_row, u2_row, u3_row in zip(r, arrays['U1'], arrays['U2'], arrays['U3']):
        load_row = [(g1 * u1 + g2 * u2 + g3 * u3) >> 10 for u1, u2, u3 in zip(u1_row, u2_row, u3_row)]
        m_row = [value + load - margin_threshold for value, load in zip(r_row, load_row)]
        v_row = [(value + 32) >> 6 for value in m_row]
        loading.append(load_row)
        margin_raw.append(m_row)
        scaled.append(v_row)
        margins.append([127 if v > 127 else (-128 if v < -128 else v) for v in v_row])
        clips.append([1 if v > 127 or v < -128 else 0 for v in v_row])
    arrays['loading'] = loading
    arrays['m'] = margin_raw
    arrays['v'] = scaled
    arrays['margin'] = margins
    arrays['clip'] = clips
    return arrays


def pack_margins(line):
    words = []
    for beat in range(BEATS):
        base = PIXELS_PER_BEAT * beat
        words.append((line[base] & 0xFF)
                     | (line[base + 1] & 0xFF) << 8
                     | (line[base + 2] & 0xFF) << 16
                     | (line[base + 3] & 0xFF) << 24)
    return words


def margin_beats(pixels, registers=DEFAULTS):
    return pack_beats(swath_arrays(pixels, registers)['margin'])


def pack_beats(margins):
    beats = []
    for line in margins:
        words = pack_margins(line)
        beats.append((1, words[0]))
        beats.extend((0, word) for word in words[1:])
    beats[-1] = (2, beats[-1][1])
    return beats


def clipped_beats(clips):
    return sum(1 for row in clips for beat in range(BEATS)
               if any(row[PIXELS_PER_BEAT * beat:PIXELS_PER_BEAT * (beat + 1)]))


def unpack_pixels(data):
    return [(data >> (12 * i)) & 0xFFF for i in range(PIXELS_PER_BEAT)]


# Port behaviour

class Renderer:
    """Transaction-level model of the ports between two resets."""

    def __init__(self, respin='A0'):
        if respin not in RESPINS:
            raise ValueError('respin %r is not one of %s' % (respin, ', '.join(RESPINS)))
        self.respin = respin
        self.saturated = False
        self.clip_count = 0
        self.registers = dict(DEFAULTS)
        self.outputs = []
        self.packet_count = 0
        self.events = 0
        self.packet_open = False
        self.packet_unknown = False
        self.in_swath = False
        self.swath_registers = None
        self.lines = []
        self.line = []

    def push(self, tag, data):
        if tag not in (0, 1, 2, 3):
            raise ValueError('tag %r is not 0 to 3' % (tag,))
        data &= (1 << 48) - 1
        if tag == 3:
            self._configure(data)
        else:
            self._pixels(tag, data)

    def _configure(self, data):
        # a configuration beat inside a swath writes nothing
        if self.in_swath:
            self.events |= STATUS_CONFIG_IN_SWATH
            return

        address = (data >> 40) & 0xFF
        last = (data >> 39) & 1
        if address < len(REGISTER_NAMES):
            self.registers[REGISTER_NAMES[address]] = data & 0xFFFFFFFF
        else:
            self.packet_unknown = True
        self.packet_open = True
        if not last:
            return

        self.packet_count = (self.packet_count + 1) & 0xFFFF
        word = self.packet_count | self.events
        if self.packet_unknown:
            word |= STATUS_UNKNOWN_ADDRESS
        if self.saturated:
            word |= STATUS_SATURATION
        if self.respin == 'B1':
            word |= self.clip_count << STATUS_CLIP_COUNT
        self.outputs.append((3, word))
        self.events = 0
        self.saturated = False
        self.clip_count = 0
        self.packet_open = False
        self.packet_unknown = False

    def _pixels(self, tag, data):
        if not self.in_swath:
            if self.packet_open:
                self.events |= STATUS_CUT_PACKET
                self.packet_open = False
                self.packet_unknown = False
            self.in_swath = True
            self.swath_registers = dict(self.registers)
            self.lines = []
            self.line = []

        # the block counts beats, the tags only raise flags
        beat = len(self.line) // PIXELS_PER_BEAT
        if tag == 1 and beat != 0:
            self.events |= STATUS_SHORT_LINE
        if tag != 1 and beat == 0:
            self.events |= STATUS_LONG_LINE
        if tag == 2 and beat != BEATS - 1:
            self.events |= STATUS_EARLY_SWATH_END
        self.line.extend(unpack_pixels(data))
        if beat != BEATS - 1:
            return

        self.lines.append(self.line)
        self.line = []
        if tag == 2:
            arrays = swath_arrays(self.lines, self.swath_registers)
            self.outputs.extend(pack_beats(arrays['margin']))
            # saturation flag, respins B0 and B1
            if self.respin in ('B0', 'B1') and any(any(row) for row in arrays['clip']):
                self.saturated = True

            # clip count, respin B1 only
            if self.respin == 'B1':
                self.clip_count = min(CLIP_COUNT_MAX, self.clip_count + clipped_beats(arrays['clip']))
            self.in_swath = False
            self.lines = []


# Command line

def read_beats(path):
    beats = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            text = text.strip().replace('_', '')
            if not text or text.startswith('#') or text.startswith('//'):
                continue
            if len(text) != 13:
                raise ValueError('%s:%d: expected 13 hex digits, got %r' % (path, number, text))
            beats.append((int(text[0], 16), int(text[1:], 16)))
    return beats


def main(argv):
    respin = 'A0'
    if len(argv) == 5 and argv[1] == '--respin' and argv[2] in RESPINS:
        respin = argv[2]
        argv = argv[:1] + argv[3:]
    if len(argv) != 3:
        sys.stderr.write('usage: %s [--respin A0|B0|B1] IN OUT\n' % argv[0])
        return 2
    renderer = Renderer(respin)
    for tag, data in read_beats(argv[1]):
        renderer.push(tag, data)
    with open(argv[2], 'w') as stream:
        for tag, data in renderer.outputs:
            stream.write('%x%08x\n' % (tag, data))
    if renderer.in_swath or renderer.packet_open:
        sys.stderr.write('note: the input ends inside a swath or packet, whose beats have no output yet\n')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
