#!/usr/bin/env python3
# =============================================================================
# check_model.py
# Self-checks of the reference model's arithmetic
# =============================================================================

import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sge_model as m
from sge_fp import (bf16_mul, fp32_add, fp32_to_float, QNAN, POS_INF, NEG_INF,
                    POS_ZERO, NEG_ZERO)

failures = 0


def expect(label, got, want):
    global failures
    if got != want:
        failures += 1
        print('FAIL %s: got %08x, expected %08x' % (label, got, want))


def float_bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


# -----------------------------------------------------------------------------
# Hand-worked sums
# -----------------------------------------------------------------------------

ONE = 0x3F800000
expect('1 + 1', fp32_add(ONE, ONE), 0x40000000)
expect('1 + 2^-24 tie to even', fp32_add(ONE, 0x33800000), ONE)
expect('1 + 3*2^-24 tie to even', fp32_add(ONE, 0x34400000), 0x3F800002)
expect('1 + 2^-23', fp32_add(ONE, 0x34000000), 0x3F800001)
expect('x + -x', fp32_add(0x40490FDB, 0xC0490FDB), POS_ZERO)
expect('+0 + -0', fp32_add(POS_ZERO, NEG_ZERO), POS_ZERO)
expect('-0 + -0', fp32_add(NEG_ZERO, NEG_ZERO), NEG_ZERO)
expect('subnormal + -0', fp32_add(0x00000001, NEG_ZERO), POS_ZERO)
expect('-subnormal + -0', fp32_add(0x80400000, NEG_ZERO), NEG_ZERO)
expect('subnormal + 1', fp32_add(0x007FFFFF, ONE), ONE)
expect('1.5*2^-126 - 2^-126 flushes', fp32_add(0x00C00000, 0x80800000), POS_ZERO)
expect('-1.5*2^-126 + 2^-126 flushes', fp32_add(0x80C00000, 0x00800000), NEG_ZERO)
expect('2^-125 - 2^-126', fp32_add(0x01000000, 0x80800000), 0x00800000)
expect('max + max', fp32_add(0x7F7FFFFF, 0x7F7FFFFF), POS_INF)
expect('max + half ulp ties up', fp32_add(0x7F7FFFFF, 0x73000000), POS_INF)
expect('max + below half ulp', fp32_add(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
expect('-max - half ulp', fp32_add(0xFF7FFFFF, 0xF3000000), NEG_INF)
expect('inf + 1', fp32_add(POS_INF, ONE), POS_INF)
expect('-inf + max', fp32_add(NEG_INF, 0x7F7FFFFF), NEG_INF)
expect('inf + inf', fp32_add(POS_INF, POS_INF), POS_INF)
expect('inf - inf', fp32_add(POS_INF, NEG_INF), QNAN)
expect('NaN + 1', fp32_add(0x7FA00000, ONE), QNAN)
expect('-NaN + inf', fp32_add(0xFFC00001, POS_INF), QNAN)
expect('2^24 + 1 ties to even', fp32_add(0x4B800000, ONE), 0x4B800000)
expect('2^24 + 3 ties to even', fp32_add(0x4B800000, 0x40400000), 0x4B800002)

# -----------------------------------------------------------------------------
# Hand-worked products
# -----------------------------------------------------------------------------

expect('1 * 1', bf16_mul(0x3F80, 0x3F80), ONE)
expect('-1.5 * 2', bf16_mul(0xBFC0, 0x4000), 0xC0400000)
expect('max * max', bf16_mul(0x7F7F, 0x7F7F), POS_INF)
expect('2^127 * 2', bf16_mul(0x7F00, 0x4000), POS_INF)
expect('-2^127 * 2', bf16_mul(0xFF00, 0x4000), NEG_INF)
expect('2^127 * 1.9921875', bf16_mul(0x7F00, 0x3FFF), 0x7F7F0000)
expect('2^-63 * 2^-63', bf16_mul(0x2000, 0x2000), 0x00800000)
expect('1.9921875*2^-64 * 2^-63 flushes', bf16_mul(0x1FFF, 0x2000), POS_ZERO)
expect('-2^-64 * 2^-63 flushes', bf16_mul(0x9F80, 0x2000), NEG_ZERO)
expect('subnormal * 1', bf16_mul(0x0001, 0x3F80), POS_ZERO)
expect('-subnormal * 1', bf16_mul(0x8001, 0x3F80), NEG_ZERO)
expect('-0 * 1', bf16_mul(0x8000, 0x3F80), NEG_ZERO)
expect('-0 * -1', bf16_mul(0x8000, 0xBF80), POS_ZERO)
expect('inf * 0', bf16_mul(0x7F80, 0x0000), QNAN)
expect('inf * subnormal', bf16_mul(0x7F80, 0x0040), QNAN)
expect('-inf * 2', bf16_mul(0xFF80, 0x4000), NEG_INF)
expect('-inf * -2', bf16_mul(0xFF80, 0xC000), POS_INF)
expect('NaN * 0', bf16_mul(0x7FC1, 0x0000), QNAN)
expect('1 * -NaN', bf16_mul(0x3F80, 0xFF81), QNAN)
expect('255 * 258 exact', bf16_mul(0x437F, 0x4381), float_bits(65790.0))

# -----------------------------------------------------------------------------
# Random comparison with host floats where the host is exact
# -----------------------------------------------------------------------------

rng = random.Random(7)
for _ in range(100000):
    ea = rng.randint(1, 254)
    eb = max(1, min(254, ea + rng.randint(-29, 29)))
    a = (rng.getrandbits(1) << 31) | (ea << 23) | rng.getrandbits(23)
    b = (rng.getrandbits(1) << 31) | (eb << 23) | rng.getrandbits(23)
    exact = fp32_to_float(a) + fp32_to_float(b)
    if exact == 0.0:
        want = POS_ZERO
    elif abs(exact) >= 2.0 ** 128:
        want = POS_INF if exact > 0 else NEG_INF
    else:
        try:
            want = float_bits(exact)
        except OverflowError:
            want = POS_INF if exact > 0 else NEG_INF
        if (want & 0x7F800000) == 0:
            want &= 0x80000000
    expect('random sum %08x + %08x' % (a, b), fp32_add(a, b), want)
    expect('commuted sum %08x + %08x' % (a, b), fp32_add(b, a), fp32_add(a, b))

for _ in range(100000):
    a = rng.getrandbits(16)
    b = rng.getrandbits(16)
    if (a & 0x7F80) in (0, 0x7F80) or (b & 0x7F80) in (0, 0x7F80):
        continue
    exact = fp32_to_float(a << 16) * fp32_to_float(b << 16)
    if abs(exact) < 2.0 ** -126:
        want = NEG_ZERO if exact < 0 else POS_ZERO
    elif abs(exact) >= 2.0 ** 128:
        want = NEG_INF if exact < 0 else POS_INF
    else:
        want = float_bits(exact)
    expect('random product %04x * %04x' % (a, b), bf16_mul(a, b), want)

# -----------------------------------------------------------------------------
# Hand-worked passes
# -----------------------------------------------------------------------------

lanes = 4
engine = m.Engine(lanes)
columns = [[] for _ in range(m.TILE_COLUMNS)]
columns[0] = [(0x3F80, 5), (0x4000, 6)]
columns[1] = [(0x4040, 5)]
tile = m.TileWeights.from_columns(columns)
engine.tiles = [tile, m.TileWeights(), m.TileWeights(), m.TileWeights.from_columns(columns)]
x = [0] * m.COLUMNS
x[0] = 0x3F80
x[1] = 0x4000
x[768] = 0x3F80
x[769] = 0x4000
engine.load_vector(0, m.vector_beats(x))
y = engine.forward(0)
expect('y[5] = (1*1 + 3*2) * 2', y[5], float_bits(14.0))
expect('y[6] = 2*1 * 2', y[6], float_bits(4.0))
expect('y[7] = +0', y[7], POS_ZERO)

dy = [0] * m.ROWS
dy[5] = 0x3F80
dy[6] = 0xBF80
engine.load_gradient(m.gradient_beats(dy))
dx = engine.transposed()
expect('dx[0] = 1*1 + 2*(-1)', dx[0][0], float_bits(-1.0))
expect('dx[1] = 3*1', dx[0][1], float_bits(3.0))
expect('dx of empty tile', dx[1][0], POS_ZERO)

columns = [[] for _ in range(m.TILE_COLUMNS)]
columns[0] = [(0x3F80, 0), (0, 1), (0, 2), (0, 3), (0x3F80, 4), (0, 5), (0, 6), (0, 7), (0x4B80, 8)]
engine.tiles = [m.TileWeights.from_columns(columns)] + [m.TileWeights() for _ in range(3)]
engine.load_gradient(m.gradient_beats([0x3F80] * m.ROWS))
dx = engine.transposed()
expect('(a0 + a1) + a2', dx[0][0], 0x4B800001)

expect('BIST record word', m.bist_record_word(1, 33, 1, 77), 0xC021014D)
expect('stuck one found in element 1',
       m.bist_record_word(*m.bist_record({5: [(9, 0, 1, 0)]})), 0xC0050109)
expect('stuck zero appearing in element 2 found in element 3',
       m.bist_record_word(*m.bist_record({2: [(0, 0, 0, 256 + 768 + 10)]})), 0xC0020300)
expect('smaller element wins over smaller macro',
       m.bist_record_word(*m.bist_record({0: [(0, 0, 0, 1100)], 40: [(127, 0, 1, 0)]})), 0xC028017F)
expect('smaller macro wins in one element',
       m.bist_record_word(*m.bist_record({40: [(3, 0, 1, 0)], 20: [(90, 0, 1, 0)]})), 0xC014015A)
print('model checks: %d failure(s)' % failures)
sys.exit(1 if failures else 0)
