#!/usr/bin/env python3
"""Self-check of the reference model."""

import os
import random
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import renderer_model as model  # noqa: E402

failures = []
checks = 0


def expect(name, got, want):
    global checks
    checks += 1
    if got != want:
        failures.append(name)
        print('FAIL %s: got %s, want %s' % (name, _short(got), _short(want)))


def _short(value):
    text = repr(value)
    return text if len(text) < 200 else text[:200] + '...'


def expect_arrays(name, got, want):
    global checks
    checks += 1
    if len(got) != len(want):
        failures.append(name)
        print('FAIL %s: %d rows, want %d' % (name, len(got), len(want)))
        return
    for y, (row, wanted) in enumerate(zip(got, want)):
        if row != wanted:
            x = next((i for i, (a, b) in enumerate(zip(row, wanted)) if a != b), min(len(row), len(wanted)))
            failures.append(name)
            print('FAIL %s: first difference at row %d, column %d' % (name, y, x))
            return


# Direct implementation, written from the formulas without regard to speed

DEFAULT_WORDS = {
    'ACROSS_KERNEL': 0x010E3E66,
    'ALONG_KERNEL': 0x010E3E66,
    'PRINT_THRESHOLD': 0x00008000,
    'MARGIN_THRESHOLD': 0x00008000,
    'LEVEL1_KERNEL': 0x00000146,
    'LEVEL2_KERNEL': 0x00000146,
    'LEVEL3_KERNEL': 0x00000146,
    'LOADING_WEIGHTS': 0x00F8F0E8,
}


def field(word, low, bits):
    return (word // 2 ** low) % 2 ** bits


def signed(value, bits):
    return value - 2 ** bits if value >= 2 ** (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


def direct_arrays(pixels, registers):
    words = dict(DEFAULT_WORDS)
    words.update(registers)
    k = [field(words['ACROSS_KERNEL'], 8 * j, 8) for j in range(4)]
    mk = [field(words['ALONG_KERNEL'], 8 * j, 8) for j in range(4)]
    print_threshold = field(words['PRINT_THRESHOLD'], 0, 16)
    margin_threshold = field(words['MARGIN_THRESHOLD'], 0, 16)
    w = {level: [field(words['LEVEL%d_KERNEL' % level], 4 * j, 4) for j in range(3)] for level in (1, 2, 3)}
    a = [signed(field(words['LOADING_WEIGHTS'], 8 * j, 8), 8) for j in range(3)]

    L = len(pixels)

    def cx(x):
        return clamp(x, 0, 511)

    def cy(y):
        return clamp(y, 0, L - 1)

    p = pixels
    h = [[0] * 512 for _ in range(L)]
    for y in range(L):
        for x in range(512):
            A = k[0] * p[y][x]
            for j in (1, 2, 3):
                A += k[j] * (p[y][cx(x - j)] + p[y][cx(x + j)])
            h[y][x] = min(65535, (A + 8) // 16)

    r = [[0] * 512 for _ in range(L)]
    for y in range(L):
        for x in range(512):
            V = mk[0] * h[y][x]
            for j in (1, 2, 3):
                V += mk[j] * (h[cy(y - j)][x] + h[cy(y + j)][x])
            r[y][x] = min(65535, (V + 128) // 256)

    d = [[1 if r[y][x] >= print_threshold else 0 for x in range(512)] for y in range(L)]

    out = {'h': h, 'r': r, 'd': d}
    D = {0: d}
    N = {0: L}
    Wd = {0: 512}
    B = {}
    for lv in (1, 2, 3):
        s = 2 ** lv
        N[lv] = (N[lv - 1] + 1) // 2
        Wd[lv] = 512 // s
        prev = D[lv - 1]
        D[lv] = [[0] * Wd[lv] for _ in range(N[lv])]
        for Y in range(N[lv]):
            t = min(2 * Y + 1, N[lv - 1] - 1)
            for X in range(Wd[lv]):
                D[lv][Y][X] = prev[2 * Y][2 * X] + prev[2 * Y][2 * X + 1] + prev[t][2 * X] + prev[t][2 * X + 1]

        w0, w1, w2 = w[lv]
        q = {1: 2, 2: 4, 3: 6}[lv]

        def Dk(Y, X, lv=lv):
            return D[lv][clamp(Y, 0, N[lv] - 1)][clamp(X, 0, Wd[lv] - 1)]

        H = [[w0 * Dk(Y, X) + w1 * (Dk(Y, X - 1) + Dk(Y, X + 1)) + w2 * (Dk(Y, X - 2) + Dk(Y, X + 2))
              for X in range(Wd[lv])] for Y in range(N[lv])]

        def Hk(Y, X, lv=lv, H=H):
            return H[clamp(Y, 0, N[lv] - 1)][X]

        B[lv] = [[min(255, (w0 * Hk(Y, X) + w1 * (Hk(Y - 1, X) + Hk(Y + 1, X))
                            + w2 * (Hk(Y - 2, X) + Hk(Y + 2, X)) + 2 ** (q - 1)) // 2 ** q)
                  for X in range(Wd[lv])] for Y in range(N[lv])]
        out['D%d' % lv] = D[lv]
        out['B%d' % lv] = B[lv]

        U = [[0] * 512 for _ in range(L)]
        for y in range(L):
            ty = 2 * y + 1 - s
            Y0 = ty // (2 * s)
            fy = ty - 2 * s * Y0
            R0 = clamp(Y0, 0, N[lv] - 1)
            R1 = clamp(Y0 + 1, 0, N[lv] - 1)
            for x in range(512):
                tx = 2 * x + 1 - s
                X0 = tx // (2 * s)
                fx = tx - 2 * s * X0
                C0 = clamp(X0, 0, Wd[lv] - 1)
                C1 = clamp(X0 + 1, 0, Wd[lv] - 1)
                U[y][x] = ((2 * s - fy) * ((2 * s - fx) * B[lv][R0][C0] + fx * B[lv][R0][C1])
                           + fy * ((2 * s - fx) * B[lv][R1][C0] + fx * B[lv][R1][C1]))
        out['U%d' % lv] = U

    for name in ('loading', 'm', 'v', 'margin', 'clip'):
        out[name] = [[0] * 512 for _ in range(L)]
    for y in range(L):
        for x in range(512):
            Lsum = 16 * a[0] * out['U1'][y][x] + 4 * a[1] * out['U2'][y][x] + a[2] * out['U3'][y][x]
            loading = Lsum // 1024
            m = r[y][x] + loading - margin_threshold
            v = (m + 32) // 64
            out['loading'][y][x] = loading
            out['m'][y][x] = m
            out['v'][y][x] = v
            out['margin'][y][x] = clamp(v, -128, 127)
            out['clip'][y][x] = 1 if v < -128 or v > 127 else 0
    return out


ARRAY_NAMES = ('h', 'r', 'd', 'D1', 'D2', 'D3', 'B1', 'B2', 'B3', 'U1', 'U2', 'U3',
               'loading', 'm', 'v', 'margin', 'clip')


def compare_direct(name, pixels, registers):
    fast = model.swath_arrays(pixels, registers)
    slow = direct_arrays(pixels, registers)
    for array in ARRAY_NAMES:
        expect_arrays('%s %s' % (name, array), fast[array], slow[array])
    return slow


# Stimulus

def image(rng, lines, low=0, high=4095):
    # random rectangles over a noisy background, so that the print crosses
    pixels = [[rng.randrange(low, low + (high - low) // 4 + 1) for _ in range(512)] for _ in range(lines)]
    for _ in range(rng.randrange(3, 12)):
        top = rng.randrange(lines)
        left = rng.randrange(512)
        bottom = min(lines, top + rng.randrange(1, 20))
        right = min(512, left + rng.randrange(1, 120))
        value = rng.randrange(low, high + 1)
        for y in range(top, bottom):
            for x in range(left, right):
                pixels[y][x] = value
    return pixels


def random_registers(rng, pixels, extreme=False):
    def kernel():
        if extreme:
            return sum(rng.choice((0, 255, rng.randrange(256))) << (8 * j) for j in range(4))
        return rng.getrandbits(32)

    registers = {
        'ACROSS_KERNEL': kernel(),
        'ALONG_KERNEL': kernel(),
        'LEVEL1_KERNEL': rng.getrandbits(32),
        'LEVEL2_KERNEL': rng.choice((0xFFF, rng.getrandbits(32))),
        'LEVEL3_KERNEL': rng.getrandbits(32),
        'LOADING_WEIGHTS': rng.choice((0x00808080, 0x007F7F7F, rng.getrandbits(32))),
    }

    # thresholds near the median resist, so that both sides occur
    resist = direct_arrays(pixels, dict(registers, PRINT_THRESHOLD=0, MARGIN_THRESHOLD=0))['r']
    values = sorted(v for row in resist for v in row)
    median = values[len(values) // 2]
    registers['PRINT_THRESHOLD'] = (rng.getrandbits(16) << 16) | median
    registers['MARGIN_THRESHOLD'] = clamp(median + rng.randrange(-4000, 4001), 0, 65535)
    return registers


def config_beat(address, value, last, junk=0):
    return (3, (address << 40) | (last << 39) | ((junk & 0x7F) << 32) | (value & 0xFFFFFFFF))


def pixel_beats(pixels, tags=None):
    beats = []
    for y, line in enumerate(pixels):
        for b in range(128):
            data = 0
            for i in range(4):
                data |= line[4 * b + i] << (12 * i)
            tag = 1 if b == 0 else 0
            if y == len(pixels) - 1 and b == 127:
                tag = 2
            beats.append([tag, data])
    return beats


def run(beats, respin='A0'):
    renderer = model.Renderer(respin)
    for tag, data in beats:
        renderer.push(tag, data)
    return renderer


# Hand-worked cases

def check_registers():
    expect('defaults', model.DEFAULTS, DEFAULT_WORDS)
    fields = model.decode_config(model.DEFAULTS)
    expect('across kernel', [fields['k%d' % j] for j in range(4)], [102, 62, 14, 1])
    expect('along kernel', [fields['m%d' % j] for j in range(4)], [102, 62, 14, 1])
    expect('thresholds', (fields['print_threshold'], fields['margin_threshold']), (32768, 32768))
    expect('level weights', [tuple(fields['level%d' % k]) for k in (1, 2, 3)], [(6, 4, 1)] * 3)
    expect('loading weights', [fields['a%d' % k] for k in (1, 2, 3)], [-24, -16, -8])


def check_flat():
    # default kernels add up to 256, so r is 16 p exactly
    cases = {0: (-128, 1), 1532: (-128, 1), 1535: (-128, 0), 1540: (-127, 0),
             2047: (0, 0), 2048: (-48, 0), 4095: (127, 1)}
    for value in (0, 1, 100, 1532, 1535, 1540, 2047, 2048, 3000, 4095):
        arrays = model.swath_arrays([[value] * 512 for _ in range(6)])
        expect('flat %d r' % value, arrays['r'], [[16 * value] * 512] * 6)
        if value in cases:
            margin, clip = cases[value]
            expect('flat %d margin' % value, arrays['margin'], [[margin] * 512] * 6)
            expect('flat %d clip' % value, arrays['clip'], [[clip] * 512] * 6)
    arrays = model.swath_arrays([[2048] * 512 for _ in range(6)])
    expect('flat 2048 loading', arrays['loading'][3][200], -3060)
    expect('flat 2048 upsampled', (arrays['U1'][0][0], arrays['U2'][5][511], arrays['U3'][2][9]),
           (4080, 16320, 65280))
    expect('flat 2048 beat', model.margin_beats([[2048] * 512])[5], (0, 0xD0D0D0D0))


def check_single_pixel():
    # a pixel of 16 makes h equal to the kernel, and r the rounded outer product
    pixels = [[0] * 512 for _ in range(21)]
    pixels[10][100] = 16
    arrays = model.swath_arrays(pixels)
    row = [0] * 512
    row[97:104] = [1, 14, 62, 102, 62, 14, 1]
    expect('single pixel h', arrays['h'][10], row)
    expect('single pixel h elsewhere', [sum(arrays['h'][y]) for y in range(21) if y != 10], [0] * 20)
    shape = [[41, 25, 6, 0], [25, 15, 3, 0], [6, 3, 1, 0], [0, 0, 0, 0]]
    want = [[0] * 512 for _ in range(21)]
    for i in range(-3, 4):
        for j in range(-3, 4):
            want[10 + i][100 + j] = shape[abs(i)][abs(j)]
    expect('single pixel r', arrays['r'], want)

    # replicated edge pixels at the left end of the line
    pixels = [[0] * 512 for _ in range(3)]
    for line in pixels:
        line[0] = 16
    expect('left edge h', model.swath_arrays(pixels)['h'][1][:6], [179, 77, 15, 1, 0, 0])
    pixels = [[0] * 512 for _ in range(3)]
    for line in pixels:
        line[511] = 16
    expect('right edge h', model.swath_arrays(pixels)['h'][0][-6:], [0, 0, 1, 15, 77, 179])


def check_pyramid_top():
    # line 0 prints and lines 1 to 7 do not; rows above the swath copy B row 0
    pixels = [[4095] * 512] + [[0] * 512 for _ in range(63)]
    arrays = model.swath_arrays(pixels)
    expect('top r', [arrays['r'][y][300] for y in range(6)], [45813, 19707, 3839, 256, 0, 0])
    expect('top d', [arrays['d'][y][300] for y in range(8)], [1, 0, 0, 0, 0, 0, 0, 0])
    expect('top D', [arrays['D%d' % k][0][5] for k in (1, 2, 3)], [2, 4, 8])
    expect('top D sizes', [(len(arrays['D%d' % k]), len(arrays['D%d' % k][0])) for k in (1, 2, 3)],
           [(32, 256), (16, 128), (8, 64)])
    expect('top B1', [arrays['B1'][y][7] for y in range(5)], [88, 40, 8, 0, 0])
    expect('top B2', [arrays['B2'][y][7] for y in range(5)], [44, 20, 4, 0, 0])
    expect('top B3', [arrays['B3'][y][7] for y in range(5)], [22, 10, 2, 0, 0])
    expect('top U1', [arrays['U1'][y][200] for y in range(2)], [1408, 1216])
    expect('top U2', [arrays['U2'][y][200] for y in range(3)], [2816, 2816, 2624])
    expect('top U3', [arrays['U3'][y][200] for y in range(5)], [5632, 5632, 5632, 5632, 5440])
    expect('top loading', arrays['loading'][0][200], -748)
    expect('top margin', (arrays['v'][0][200], arrays['margin'][0][200], arrays['clip'][0][200]), (192, 127, 1))


def check_odd_rows():
    # with three lines, the last level-0 row is counted twice
    pixels = [[0] * 512, [0] * 512, [4095] * 512]
    arrays = model.swath_arrays(pixels)
    expect('odd rows d', [arrays['d'][y][0] for y in range(3)], [0, 0, 1])
    expect('odd rows D1', [row[3] for row in arrays['D1']], [0, 4])
    expect('odd rows D2', [row[3] for row in arrays['D2']], [8])
    expect('odd rows D3', [row[3] for row in arrays['D3']], [32])


def check_lengths(rng):
    sizes = {1: (1, 1, 1), 3: (2, 1, 1), 5: (3, 2, 1), 9: (5, 3, 2), 13: (7, 4, 2)}
    for lines, rows in sizes.items():
        pixels = image(rng, lines)
        registers = random_registers(rng, pixels) if lines != 13 else {}
        slow = compare_direct('length %d' % lines, pixels, registers)
        expect('length %d pyramid rows' % lines, tuple(len(slow['D%d' % k]) for k in (1, 2, 3)), rows)

        renderer = run([config_beat(a, v, 0) for a, v in
                        ((model.ADDRESSES[n], v) for n, v in registers.items())]
                       + [config_beat(0x7F, 0, 1)] + pixel_beats(pixels))
        beats = renderer.outputs[1:]
        expect('length %d beats' % lines, len(beats), 128 * lines)
        tags = [1 if b % 128 == 0 else 0 for b in range(128 * lines)]
        tags[-1] = 2
        expect('length %d tags' % lines, [tag for tag, _ in beats], tags)
        words = [data for _, data in beats]
        want = []
        for line in slow['margin']:
            for b in range(128):
                want.append(sum((line[4 * b + i] % 256) << (8 * i) for i in range(4)))
        expect('length %d data' % lines, words, want)


def check_direct(rng):
    pixels = image(rng, 41)
    compare_direct('default 41', pixels, {})
    pixels = image(rng, 24)
    compare_direct('extreme 24', pixels, random_registers(rng, pixels, extreme=True))
    pixels = image(rng, 18, low=1500, high=2600)
    compare_direct('random 18', pixels, random_registers(rng, pixels))


def check_lookahead(rng):
    # margin line y depends on no input line after y + 30
    pixels = image(rng, 72)
    base = model.swath_arrays(pixels)['margin']
    for line in (31, 40, 52):
        changed = [row[:] for row in pixels]
        changed[line] = [rng.randrange(4096) for _ in range(512)]
        changed[-1] = [4095 - value for value in changed[-1]]
        margins = model.swath_arrays(changed)['margin']
        expect('lookahead %d' % line, margins[:line - 30], base[:line - 30])


# Port behaviour

def check_ports(rng):
    pixels = image(rng, 3)
    beats = pixel_beats(pixels)
    along = 0x02204060

    # packet, swath, packet
    renderer = run([config_beat(1, along, 0, junk=0x55), config_beat(2, 0x12345000, 1)] + beats
                   + [config_beat(3, 0x7000, 1)])
    want = [(3, 1)] + model.margin_beats(pixels, {'ALONG_KERNEL': along, 'PRINT_THRESHOLD': 0x5000}) + [(3, 2)]
    expect('packet swath packet', renderer.outputs, want)

    # margins are known only at the swath end
    renderer = run(beats[:-1])
    expect('no margins before the swath end', renderer.outputs, [])
    renderer.push(*beats[-1])
    expect('margins at the swath end', len(renderer.outputs), 384)

    # unknown addresses report in their own packet only
    renderer = run([config_beat(8, 0, 0), config_beat(0xFF, 0, 0), config_beat(0, 0, 1),
                    config_beat(0, model.DEFAULTS['ACROSS_KERNEL'], 1)] + beats)
    expect('unknown address', renderer.outputs[:2], [(3, 1 | 1 << 16), (3, 2)])
    expect('unknown address writes nothing', renderer.outputs[2:], model.margin_beats(pixels))

    # framing errors inside one swath
    marked = [list(beat) for beat in beats]
    marked[5][0] = 1
    marked[128][0] = 0
    marked[128 + 50][0] = 2
    stream = marked[:200] + [config_beat(0, 0, 1)] + marked[200:] + [config_beat(4, 0x111, 1), config_beat(4, 0x146, 1)]
    renderer = run(stream)
    expect('framing margins', renderer.outputs[:-2], model.margin_beats(pixels))
    expect('framing status', renderer.outputs[-2:], [(3, 1 | 0xF << 17), (3, 2)])

    # a tag 2 at beat 0 is a missing line marker and an early swath end
    marked = [list(beat) for beat in beats]
    marked[256][0] = 2
    marked[255][0] = 1
    renderer = run(marked + [config_beat(0, 0x010E3E66, 1)])
    expect('tag 2 at beat 0', renderer.outputs[-1], (3, 1 | 1 << 17 | 1 << 18 | 1 << 19))

    # a tag 2 on beat 127 of an earlier line ends the swath there
    marked = [list(beat) for beat in beats]
    marked[127][0] = 2
    renderer = run(marked)
    expect('early end', renderer.outputs[:128], model.margin_beats(pixels[:1]))
    expect('early end rest', len(renderer.outputs), 128 + 256)

    # a cut packet stands, is not answered and is reported by the next one
    renderer = run([config_beat(3, 0x100, 0), config_beat(0x20, 0, 0)] + beats + [config_beat(0, 0x010E3E66, 1)])
    want = model.margin_beats(pixels, {'MARGIN_THRESHOLD': 0x100}) + [(3, 1 | 1 << 21)]
    expect('cut packet', renderer.outputs, want)

    # the packet count wraps
    renderer = model.Renderer()
    for _ in range(65537):
        renderer.push(*config_beat(2, 0x8000, 1))
    expect('count wrap', renderer.outputs[65534:], [(3, 65535), (3, 0), (3, 1)])

    expect('status bit 31', all(data < 1 << 22 for tag, data in renderer.outputs), True)


# Respin B0 saturation flag

def check_saturation_flag(rng):
    # flat 2047 gives margin 0, flat 4095 clips every pixel
    clean = pixel_beats([[2047] * 512 for _ in range(3)])
    clipped = pixel_beats([[4095] * 512 for _ in range(3)])
    packet = [config_beat(2, 0x8000, 1)]
    flag = model.STATUS_SATURATION

    def statuses(beats, respin='B0'):
        return [data for tag, data in run(beats, respin).outputs if tag == 3]

    expect('flag after reset', statuses(packet), [1])
    expect('flag set and reported', statuses(clipped + packet), [1 | flag])
    expect('flag cleared by the status beat', statuses(clipped + packet + packet), [1 | flag, 2])
    expect('flag held over a clean swath', statuses(clipped + clean + packet), [1 | flag])
    expect('flag of a clean swath', statuses(packet + clean + packet), [1, 2])
    expect('flag after the clearing packet', statuses(clipped + packet + clean + packet), [1 | flag, 2])

    # neither a cut packet nor a configuration beat inside a swath answers, so neither clears
    inside = clean[:200] + [config_beat(2, 0x8000, 1)] + clean[200:]
    stream = clipped + [config_beat(2, 0x8000, 0)] + inside + packet
    expect('flag kept without a status beat', statuses(stream),
           [1 | model.STATUS_CUT_PACKET | model.STATUS_CONFIG_IN_SWATH | flag])

    # a new model is a reset, which clears the flag
    renderer = run(clipped, 'B0')
    expect('flag set before reset', renderer.saturated, True)
    expect('flag after a reset in mid-traffic', statuses(packet), [1])

    # one clipped pixel in lane j alone, beat 50 of line 1
    for lane in range(4):
        pixels = [[1535] * 512 for _ in range(3)]
        pixels[1][200 + lane] = 1528
        clips = direct_arrays(pixels, {})['clip']
        expect('lane %d clips alone' % lane, [(y, x) for y in range(3) for x in range(512) if clips[y][x]],
               [(1, 200 + lane)])
        expect('lane %d sets the flag' % lane, statuses(pixel_beats(pixels) + packet), [1 | flag])
    pixels = [[1535] * 512 for _ in range(3)]
    expect('margin -128 does not set the flag', statuses(pixel_beats(pixels) + packet), [1])

    # random swaths: the flag is the OR of the direct clip array. The first has
    # a dark background under the default registers and clips, the odd ones have
    # low contrast, no loading and the threshold at their median and never clip.
    seen = set()
    for number in range(4):
        if number % 2:
            pixels = image(rng, 3, low=1900, high=2200)
            values = sorted(16 * value for line in pixels for value in line)
            registers = {'LOADING_WEIGHTS': 0, 'MARGIN_THRESHOLD': values[len(values) // 2]}
        else:
            pixels = image(rng, 3)
            registers = random_registers(rng, pixels) if number else {}
        want = any(any(row) for row in direct_arrays(pixels, registers)['clip'])
        seen.add(want)
        writes = [config_beat(model.ADDRESSES[name], value, 0) for name, value in registers.items()]
        beats = writes + [config_beat(0x7F, 0, 1)] + pixel_beats(pixels) + packet
        got = statuses(beats)[-1]
        expect('random %d flag' % number, bool(got & flag), want)
    expect('random flags set and clear', seen, {False, True})

    # A0 gives the same beats with bit 31 low
    stream = clipped + packet + clipped + clean + packet + packet
    a0 = run(stream, 'A0').outputs
    b0 = run(stream, 'B0').outputs
    expect('A0 bit 31', [data & flag for tag, data in a0 if tag == 3], [0, 0, 0])
    expect('B0 bit 31', [data & flag for tag, data in b0 if tag == 3], [flag, flag, 0])
    expect('A0 and B0 below bit 31', [(tag, data & ~flag) for tag, data in a0],
           [(tag, data & ~flag) for tag, data in b0])
    expect('A0 margins', [beat for beat in a0 if beat[0] != 3], [beat for beat in b0 if beat[0] != 3])

    try:
        model.Renderer('A1')
        expect('unknown respin refused', False, True)
    except ValueError:
        expect('unknown respin refused', True, True)


# Respin B1 clip count

def check_clip_count(rng):
    clean = pixel_beats([[2047] * 512 for _ in range(3)])
    clipped_line = pixel_beats([[4095] * 512])
    packet = [config_beat(2, 0x8000, 1)]
    flag = model.STATUS_SATURATION

    def statuses(beats, respin='B1'):
        return [data for tag, data in run(beats, respin).outputs if tag == 3]

    def count(word):
        return (word >> 22) & 0xFF

    # whole clipped lines: 128 beats each, saturating at 255
    expect('count after reset', statuses(packet), [1])
    expect('count of one line', statuses(clipped_line + packet), [1 | 128 << 22 | flag])
    two = pixel_beats([[4095] * 512 for _ in range(2)])
    expect('count of 256 beats', [count(word) for word in statuses(two + packet)], [255])
    expect('count over two swaths', [count(word) for word in statuses(clipped_line + clipped_line + packet)],
           [255])
    expect('count cleared by the status beat', [count(word) for word in statuses(two + packet + packet)],
           [255, 0])
    expect('count of a clean swath', statuses(clipped_line + packet + clean + packet), [1 | 128 << 22 | flag, 2])

    # beats, not pixels: two lanes of one beat count once, two beats twice
    pixels = [[1535] * 512 for _ in range(3)]
    pixels[1][200] = 1528
    pixels[1][203] = 1528
    clips = direct_arrays(pixels, {})['clip']
    expect('lanes 0 and 3 clip alone', [(y, x) for y in range(3) for x in range(512) if clips[y][x]],
           [(1, 200), (1, 203)])
    expect('two lanes of one beat', [count(word) for word in statuses(pixel_beats(pixels) + packet)], [1])
    pixels[1][300] = 1528
    spots = pixel_beats(pixels)
    expect('two beats', [count(word) for word in statuses(spots + packet)], [2])

    # neither a cut packet nor a configuration beat inside a swath clears it
    inside = clean[:200] + [config_beat(2, 0x8000, 1)] + clean[200:]
    stream = clipped_line + [config_beat(2, 0x8000, 0)] + inside + packet
    expect('count kept without a status beat', [count(word) for word in statuses(stream)], [128])

    # a new model is a reset, which clears the count
    renderer = run(clipped_line, 'B1')
    expect('count before reset', renderer.clip_count, 128)
    expect('count after a reset in mid-traffic', statuses(packet), [1])

    # random swaths: the count is the number of beats with a clipped pixel in
    # the direct clip array, and bit 31 is set exactly when it is not 0
    seen = set()
    for number in range(4):
        if number % 2:
            pixels = image(rng, 2, low=1900, high=2200)
            values = sorted(16 * value for line in pixels for value in line)
            registers = {'LOADING_WEIGHTS': 0, 'MARGIN_THRESHOLD': values[len(values) // 2]}
        else:
            pixels = image(rng, 2)
            registers = random_registers(rng, pixels) if number else {}
        clips = direct_arrays(pixels, registers)['clip']
        want = sum(1 for row in clips for b in range(128) if any(row[4 * b:4 * b + 4]))
        writes = [config_beat(model.ADDRESSES[name], value, 0) for name, value in registers.items()]
        got = statuses(writes + [config_beat(0x7F, 0, 1)] + pixel_beats(pixels) + packet)[-1]
        seen.add(want > 0)
        expect('random %d count' % number, count(got), min(want, 255))
        expect('random %d flag' % number, bool(got & flag), want > 0)
    expect('random counts zero and not', seen, {False, True})

    # B1 gives B0's beats with the count in bits [29:22]
    stream = (clipped_line + packet + clean + packet + packet + spots + clipped_line + packet
              + two + two + packet)
    b0 = run(stream, 'B0').outputs
    b1 = run(stream, 'B1').outputs
    field = 0xFF << 22
    expect('B1 counts', [count(data) for tag, data in b1 if tag == 3], [128, 0, 0, 130, 255])
    expect('B0 and B1 outside the count', [(tag, data & ~field if tag == 3 else data) for tag, data in b1],
           [(tag, data) for tag, data in b0])
    expect('B1 bit 31 with the count', all(bool(data & flag) == bool(data & field) for tag, data in b1 if tag == 3),
           True)
    expect('B1 bit 30', any(data & 1 << 30 for tag, data in b1 if tag == 3), False)
    expect('A0 and B0 without a count', [data & field for tag, data in run(stream, 'A0').outputs + b0 if tag == 3],
           [0] * 10)


def check_command_line(rng):
    pixels = image(rng, 2)
    stream = [config_beat(7, 0x00102030, 1)] + pixel_beats(pixels) + [config_beat(9, 0, 1)]
    renderer = run(stream)
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, 'in.hex')
        result = os.path.join(folder, 'out.hex')
        with open(source, 'w') as handle:
            handle.write('# beats\n// tag and data\n\n')
            for tag, data in stream:
                handle.write('%X%012X\n' % (tag, data))
        subprocess.run([sys.executable, os.path.join(HERE, 'renderer_model.py'), source, result], check=True)
        with open(result) as handle:
            lines = handle.read().split()
    expect('command line', lines, ['%x%08x' % beat for beat in renderer.outputs])

    # the respin option, on a swath that clips
    stream = [config_beat(2, 0x8000, 1)] + pixel_beats([[0] * 512]) + [config_beat(2, 0x8000, 1)]
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, 'in.hex')
        result = os.path.join(folder, 'out.hex')
        with open(source, 'w') as handle:
            handle.write(''.join('%X%012X\n' % (tag, data) for tag, data in stream))
        subprocess.run([sys.executable, os.path.join(HERE, 'renderer_model.py'), '--respin', 'B0', source, result],
                       check=True)
        with open(result) as handle:
            lines = handle.read().split()
    expect('command line B0', [lines[0], lines[-1]], ['300000001', '380000002'])

    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, 'in.hex')
        result = os.path.join(folder, 'out.hex')
        with open(source, 'w') as handle:
            handle.write(''.join('%X%012X\n' % (tag, data) for tag, data in stream))
        subprocess.run([sys.executable, os.path.join(HERE, 'renderer_model.py'), '--respin', 'B1', source, result],
                       check=True)
        with open(result) as handle:
            lines = handle.read().split()
    expect('command line B1', [lines[0], lines[-1]], ['300000001', '3a0000002'])


def main():
    start = time.time()
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    check_registers()
    check_flat()
    check_single_pixel()
    check_pyramid_top()
    check_odd_rows()
    check_lengths(rng)
    check_direct(rng)
    check_lookahead(rng)
    check_ports(rng)
    check_saturation_flag(rng)
    check_clip_count(rng)
    check_command_line(rng)
    elapsed = time.time() - start
    if failures:
        print('check_model: %d of %d checks failed (%.1f s)' % (len(set(failures)), checks, elapsed))
        return 1
    print('check_model: %d checks passed (%.1f s)' % (checks, elapsed))
    return 0


if __name__ == '__main__':
    sys.exit(main())
