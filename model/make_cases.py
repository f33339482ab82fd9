#!/usr/bin/env python3
# =============================================================================
# make_cases.py
# Writes the testbench's input beats and expected results
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sge_model as m

COMMAND = 'python3 model/make_cases.py (make cases)'

# -----------------------------------------------------------------------------
# Input file layout, the same for every data set
# -----------------------------------------------------------------------------

IN_W0      = 0
IN_V0      = IN_W0 + m.WEIGHT_BEATS
IN_V1      = IN_V0 + m.VECTOR_BEATS
IN_V2      = IN_V1 + m.VECTOR_BEATS
IN_DY0     = IN_V2 + m.VECTOR_BEATS
IN_DY1     = IN_DY0 + m.GRADIENT_BEATS
IN_W1      = IN_DY1 + m.GRADIENT_BEATS
IN_BEATS   = IN_W1 + m.WEIGHT_BEATS

# BIST timing as the bench applies it, in ns from time zero.
PERIOD_NS          = 1.111
BIST_A_START_NS    = 3000
BIST_A_LATE_NS     = 5100
BIST_B_LATE_NS     = 30000


# -----------------------------------------------------------------------------
# Value generators
# -----------------------------------------------------------------------------

def bf16_normal(rng, low=-4, high=4):
    sign = rng.getrandbits(1)
    exponent = 127 + rng.randint(low, high)
    return (sign << 15) | (exponent << 7) | rng.getrandbits(7)


def bf16_from_parts(sign, significand, exponent):
    """BF16 of (-1)^sign * significand * 2^exponent, significand 128..255."""
    assert 128 <= significand <= 255
    biased = exponent + 7 + 127
    assert 1 <= biased <= 254
    return (sign << 15) | (biased << 7) | (significand & 0x7F)


def bf16_any(rng):
    """Any bit pattern, weighted towards the special classes."""
    kind = rng.randrange(10)
    sign = rng.getrandbits(1) << 15
    if kind == 0:
        return sign
    if kind == 1:
        return sign | rng.randint(1, 0x7F)
    if kind == 2:
        return sign | 0x7F80
    if kind == 3:
        return sign | 0x7F80 | rng.randint(1, 0x7F)
    if kind == 4:
        return sign | (rng.choice([1, 2, 3, 252, 253, 254]) << 7) | rng.getrandbits(7)
    return bf16_normal(rng, -30, 30)


def random_counts(rng, total, columns):
    cuts = sorted(rng.randint(0, total) for _ in range(columns - 1))
    edges = [0] + cuts + [total]
    return [edges[i + 1] - edges[i] for i in range(columns)]


def random_tile(rng, counts):
    columns = []
    for count in counts:
        rows = rng.sample(range(m.ROWS), count)
        columns.append([(bf16_normal(rng), row) for row in rows])
    return m.TileWeights.from_columns(columns, [rng.getrandbits(32) for _ in range(m.TILE_NONZEROS)])


def uniform_weights(rng):
    return [random_tile(rng, random_counts(rng, m.TILE_NONZEROS, m.TILE_COLUMNS))
            for _ in range(m.TILES)]


def random_vector(rng, zeros=0.0):
    return [0 if rng.random() < zeros else bf16_normal(rng) for _ in range(m.COLUMNS)]


def random_gradient(rng, zeros=0.0):
    return [0 if rng.random() < zeros else bf16_normal(rng) for _ in range(m.ROWS)]


def empty_weights(rng):
    return [m.TileWeights([0] * m.TILE_COLUMNS, [rng.getrandbits(32) for _ in range(m.TILE_NONZEROS)])
            for _ in range(m.TILES)]


# -----------------------------------------------------------------------------
# Transposed set: one full column, many short ones
# -----------------------------------------------------------------------------

def transposed_weights(rng):
    tiles = []
    full = [[] for _ in range(m.TILE_COLUMNS)]
    full[37] = [(bf16_normal(rng), row) for row in rng.sample(range(m.ROWS), m.ROWS)]
    tiles.append(m.TileWeights.from_columns(full))
    for t in range(1, m.TILES):
        counts = [rng.randint(0, 9) for _ in range(m.TILE_COLUMNS)]
        if t == 3:
            counts[:16] = list(range(16))
            counts[255] = 8
        tiles.append(random_tile(rng, counts))
    return tiles


# -----------------------------------------------------------------------------
# Edge set: empty and single columns, an empty tile, repeated rows
# -----------------------------------------------------------------------------

def repeated_row_columns(rng, lanes):
    """Columns of one group each, where one row recurs 1 to 8 groups later.

    The row closes one group and opens a later one, so each pair straddles a
    column boundary as in the hazard case of the accumulator loop.
    """
    free = list(range(m.ROWS))
    rng.shuffle(free)
    columns = []

    def group():
        return [(bf16_normal(rng), free.pop()) for _ in range(lanes)]

    for distance in range(1, 9):
        row = free.pop()
        first = group()
        first[-1] = (bf16_normal(rng), row)
        columns.append(first)
        for _ in range(distance - 1):
            columns.append(group())
        later = group()
        later[0] = (bf16_normal(rng), row)
        columns.append(later)
        for _ in range(4):
            columns.append(group())

    # One row in every group of a run of eight, then closing every column.
    row = free.pop()
    for _ in range(8):
        run = group()
        run[rng.randrange(lanes)] = (bf16_normal(rng), row)
        columns.append(run)
    row = free.pop()
    for _ in range(8):
        run = group()
        run[-1] = (bf16_normal(rng), row)
        columns.append(run)
    assert len(columns) <= m.TILE_COLUMNS
    columns += [[] for _ in range(m.TILE_COLUMNS - len(columns))]
    return columns


def edge_weights(rng, lanes):
    tiles = []

    pattern = [0, 1, 0, 0, 1, 1, 2, 0, 3, 4, 5, 6, 7, 8, 9, 1]
    counts = (pattern * 16)[:m.TILE_COLUMNS]
    columns = []
    for count in counts:
        rows = rng.sample(range(1, m.ROWS - 1), count)
        columns.append([(bf16_normal(rng), row) for row in rows])
    columns[1] = [(bf16_normal(rng), 0)]
    columns[4] = [(bf16_normal(rng), m.ROWS - 1)]
    columns[255] = [(bf16_normal(rng), 2047), (bf16_normal(rng), 0)]
    tiles.append(m.TileWeights.from_columns(columns))

    tiles.append(m.TileWeights([0] * m.TILE_COLUMNS,
                               [rng.getrandbits(32) for _ in range(m.TILE_NONZEROS)]))

    tiles.append(m.TileWeights.from_columns(repeated_row_columns(rng, lanes)))

    counts = [0] * m.TILE_COLUMNS
    counts[3] = 300
    counts[100] = 1
    counts[254] = 1
    counts[255] = 700
    garbage = [rng.getrandbits(32) for _ in range(m.TILE_NONZEROS)]
    tiles.append(random_tile(rng, counts))
    tiles[3].nonzeros[1002:] = garbage[1002:]
    return tiles


def check_repeat_distances(tile, lanes):
    """Group distance between the two copies of each repeated row, as issued."""
    groups = m.issue_groups(tile, lanes)
    where = {}
    for k, group in enumerate(groups):
        for index in group:
            where.setdefault(tile.nonzeros[index] & 0xFFFF, []).append(k)
    gaps = []
    for places in where.values():
        gaps += [b - a for a, b in zip(places, places[1:])]
    assert min(gaps) >= 4, 'walker rule broken in the issue-group model'
    return groups


# -----------------------------------------------------------------------------
# Special set: zeros, subnormals, infinities, NaN, overflow, flush, ties
# -----------------------------------------------------------------------------

def special_set(rng):
    """Weights and x in which each chosen row holds one arithmetic case."""
    ONE = 0x3F80
    tile_columns = [[] for _ in range(m.TILES)]
    x = [0] * m.COLUMNS
    used_rows = set()

    def term(tile, row, w, xv):
        column = len(tile_columns[tile])
        tile_columns[tile].append([(w, row)])
        x[m.TILE_COLUMNS * tile + column] = xv

    def row_case(terms):
        row = len(used_rows) * 7 + 3
        used_rows.add(row)
        for tile, w, xv in terms:
            term(tile, row, w, xv)

    p = bf16_from_parts
    cases = [
        [(0, 0x0000, ONE), (0, 0x8000, 0x4040)],
        [(0, 0x0001, ONE), (1, 0x807F, 0x4000), (2, 0x3F80, 0x0005)],
        [(0, 0x8000, 0x8000)],
        [(0, 0x7F80, 0x3FC0)],
        [(1, 0xFF80, 0x3FC0)],
        [(0, 0x7F80, 0x0000)],
        [(0, 0x7F80, 0x0042)],
        [(2, 0x8042, 0xFF80)],
        [(0, 0x7FC1, ONE)],
        [(3, ONE, 0xFFFF)],
        [(1, 0x7F81, 0x7F80)],
        [(0, 0x7F80, ONE), (0, 0xFF80, ONE)],
        [(0, 0x7F80, ONE), (3, 0xFF80, ONE)],
        [(0, 0x7F80, ONE), (1, 0x7F80, ONE), (2, 0x4000, 0xC000)],
        [(0, 0x7F00, 0x4000)],
        [(2, 0xFF00, 0x4000)],
        [(0, 0x7F7F, ONE), (0, 0x7F7F, ONE)],
        [(0, 0x7F7F, ONE), (1, 0x7F7F, ONE)],
        [(0, 0x7F7F, ONE), (0, p(0, 151, 52), p(0, 217, 53)), (0, p(0, 192, 97), ONE)],
        [(0, 0x7F7F, ONE), (0, p(0, 151, 52), p(0, 217, 53)), (0, p(0, 128, 97), ONE)],
        [(3, p(1, 255, 120), ONE), (3, p(1, 151, 52), p(0, 217, 53)), (3, p(1, 192, 97), ONE)],
        [(0, p(0, 128, -77), p(0, 128, -77))],
        [(1, p(1, 128, -70), p(0, 128, -70))],
        [(0, p(0, 128, -70), p(0, 128, -70))],
        [(0, p(0, 255, -71), p(0, 128, -70))],
        [(0, 0x0080, ONE)],
        [(0, 0x0080, 0x3F00)],
        [(0, p(0, 192, -70), p(0, 128, -70)), (0, p(1, 128, -70), p(0, 128, -70))],
        [(t, p(1, 192, -70), p(0, 128, -70)) for t in range(4)] +
        [(t, p(0, 128, -70), p(0, 128, -70)) for t in range(4)],
        [(0, p(1, 192, -70), p(0, 128, -70)), (0, p(0, 128, -70), p(0, 128, -70))],
        [(0, 0x4040, 0x4000), (0, 0xC040, 0x4000)],
        [(0, 0x4040, 0x4000), (1, 0xC040, 0x4000)],
        [(0, 0x4B80, ONE), (0, ONE, ONE), (0, 0xCB80, ONE)],
        [(0, ONE, ONE), (0, p(0, 128, -19), p(0, 128, -19))],
        [(0, ONE, ONE), (0, p(0, 192, -19), p(0, 128, -18))],
        [(0, p(0, 128, -19), p(0, 128, -19)), (0, p(0, 128, -19), p(0, 128, -19)), (0, ONE, ONE)],
        [(0, ONE, ONE), (0, p(0, 128, -19), p(0, 128, -19)), (0, p(0, 128, -19), p(0, 128, -19))],
        [(0, ONE, ONE), (1, p(0, 128, -19), p(0, 128, -19))],
        [(0, ONE, ONE), (1, p(0, 192, -19), p(0, 128, -18))],
        [(0, ONE, ONE), (1, p(0, 128, -19), p(0, 128, -19)), (2, p(0, 128, -19), p(0, 128, -19))],
        [(2, p(0, 128, -19), p(0, 128, -19)), (3, ONE, ONE)],
        [(0, p(0, 128, 93), ONE), (0, ONE, ONE)],
        [(0, p(0, 129, -7), p(0, 255, -7)), (0, p(1, 255, -7), p(0, 129, -7))],
        [(0, p(0, 255, -7), p(0, 255, -7)), (0, p(0, 255, -25), p(0, 255, -7))],
        [(0, p(0, 255, -7), p(0, 255, -7)), (0, p(1, 255, -25), p(0, 255, -7))],
    ]
    for terms in cases:
        row_case(terms)

    # Rows held to one bank, clear of the rows above and of the fuzz rows, so
    # that one bank adder sees each sum. Bank 0 takes infinities met by large
    # finite values and sums near the top of the range. Bank 4 takes a power
    # of two meeting a product 2^24 times larger, a tie with no bits below it.
    def bank_rows(bank):
        return (r for r in range(1800, m.ROWS) if r % 8 == bank and r % 29 != 1)

    big = p(0, 192, 57)
    big_x = p(0, 128, 56)
    top = [(0, 0x7F7F, ONE), (0, p(0, 255, 112), ONE), (0, p(0, 255, 104), ONE)]
    bank0_cases = [
        [(0, 0x7F80, ONE), (0, big ^ 0x8000, big_x)],
        [(0, 0xFF80, ONE), (0, 0x7F7F, ONE)],
        [(0, big ^ 0x8000, big_x), (0, 0x7F80, ONE)],
        [(0, 0x7F7F, ONE), (0, 0xFF80, 0x3FC0)],
        [(0, 0x7F80, ONE), (0, p(1, 128, 93), ONE)],
        [(0, 0x7F80, ONE), (0, 0x7F80, 0x3FC0)],
        [(0, 0xFF80, ONE), (0, 0xFF80, ONE)],
        [(0, big, big_x), (0, big, big_x)],
        [(0, big ^ 0x8000, big_x), (0, big ^ 0x8000, big_x)],
        [(0, p(0, 128, 41), p(0, 128, 41))],
        [(0, p(0, 128, 40), p(0, 128, 41)), (0, p(0, 128, 41), p(0, 128, 40))],
        [(0, p(1, 192, 41), p(0, 128, 40)), (0, p(1, 128, 40), p(0, 128, 40))],
        [(0, p(0, 128, 25), p(0, 128, 25))],
        [(0, p(0, 192, 25), p(0, 128, 24)), (0, p(0, 128, 24), p(0, 128, 25))],
        top,
        top + [(0, p(0, 128, 96), ONE)],
        top + [(0, p(0, 128, 95), ONE)],
        [(0, w ^ 0x8000, xv) for _, w, xv in top] + [(0, p(1, 128, 96), ONE)],
    ]
    bank4_cases = [
        [(0, ONE, ONE), (0, p(0, 128, 17), ONE)],
        [(0, p(0, 128, -12), ONE), (0, p(0, 128, 12), ONE)],
        [(0, p(1, 128, -47), ONE), (0, p(1, 192, -23), ONE)],
        [(0, ONE, ONE), (0, p(1, 128, 17), ONE)],
    ]
    for bank, group in ((0, bank0_cases), (4, bank4_cases)):
        rows = bank_rows(bank)
        for terms in group:
            row = next(rows)
            used_rows.add(row)
            for tile, w, xv in terms:
                term(tile, row, w, xv)

    # Random bit patterns of every class in the remaining columns.
    fuzz_rows = [r for r in range(1, m.ROWS, 29) if r not in used_rows][:48]
    for tile in range(m.TILES):
        while len(tile_columns[tile]) < m.TILE_COLUMNS:
            column = len(tile_columns[tile])
            rows = rng.sample(fuzz_rows, rng.randint(0, 5))
            tile_columns[tile].append([(bf16_any(rng), row) for row in rows])
            x[m.TILE_COLUMNS * tile + column] = bf16_any(rng)

    # Two rows that no column touches take the last column of tile 0 and of
    # tile 1, with x = +0. The gradient pass makes dy subnormal there, so the
    # engine's pair sum meets a tile's untouched subnormal dy against the +0
    # of its partner, once as each operand. The columns are replaced after
    # every random draw, which leaves the rest of the set as it was.
    touched = {row for columns in tile_columns for column in columns for _, row in column}
    quiet_rows = [row for row in range(m.ROWS) if row not in touched][:2]
    for tile, row in zip((0, 1), quiet_rows):
        tile_columns[tile][-1] = [(ONE, row)]
        x[m.TILE_COLUMNS * tile + m.TILE_COLUMNS - 1] = 0x0000
    tiles = [m.TileWeights.from_columns(columns) for columns in tile_columns]
    return tiles, x, quiet_rows


# -----------------------------------------------------------------------------
# Conflict-free set: each row once a tile, six neighbours on six banks
# -----------------------------------------------------------------------------

PER_COLUMN = 8


# A column's eight rows take the eight banks in order, and the columns step
# through the words, first the low halves and then the high ones.
def conflict_free_row(k):
    column, place = divmod(k, PER_COLUMN)
    return place + 8 * (column // 128) + 16 * (column % 128)


def conflict_free_weights(rng):
    tiles = []
    for _ in range(m.TILES):
        columns = [[(bf16_normal(rng), conflict_free_row(PER_COLUMN * c + p))
                    for p in range(PER_COLUMN)]
                   for c in range(m.TILE_COLUMNS)]
        tiles.append(m.TileWeights.from_columns(columns))
    return tiles


def check_conflict_free(tile):
    """Rows once each, and full issue groups on distinct banks at 3 to 6 lanes."""
    rows = [tile.nonzeros[index] & 0xFFFF for index, _ in tile.used()]
    assert sorted(rows) == list(range(m.ROWS))
    for first in range(len(rows) - 5):
        assert len({row % 8 for row in rows[first:first + 6]}) == 6
    for lanes in range(3, 7):
        groups = m.issue_groups(tile, lanes)
        assert all(len(group) == lanes for group in groups[:-1])
        assert len(groups) == -(-m.TILE_NONZEROS // lanes)


# -----------------------------------------------------------------------------
# Running a data set through the model
# -----------------------------------------------------------------------------

def hex_lines(beats, digits=64):
    return ['%0*x' % (digits, beat) for beat in beats]


def write_hex(path, title, beats, digits=64, notes=()):
    with open(path, 'w') as out:
        out.write('// Generated by %s. %s\n' % (COMMAND, title))
        for note in notes:
            out.write('// %s\n' % note)
        for line in hex_lines(beats, digits):
            out.write(line + '\n')


def input_beats(weights, vectors, gradients, spare_weights=None):
    beats = m.weight_beats(weights)
    for v in vectors:
        beats += m.vector_beats(v)
    for g in gradients:
        beats += m.gradient_beats(g)
    beats += m.weight_beats(spare_weights or [m.TileWeights() for _ in range(m.TILES)])
    assert len(beats) == IN_BEATS
    return beats


def model_of(beats, lanes):
    engine = m.Engine(lanes)
    engine.load_weights(beats[IN_W0:IN_V0])
    return engine


def random_set(rng, lanes):
    weights = uniform_weights(rng)
    vectors = [random_vector(rng, 0.05) for _ in range(3)]
    gradients = [random_gradient(rng, 0.05) for _ in range(2)]
    beats = input_beats(weights, vectors, gradients)
    e = model_of(beats, lanes)
    out = []
    names = []

    def run_forward(half, vector, name):
        e.load_vector(half, m.vector_beats(vector))
        e.forward(half)
        out.extend(e.read_results())
        names.append(name)

    run_forward(0, vectors[0], 'Y0  W x0')
    run_forward(1, vectors[1], 'Y1  W x1')
    run_forward(1, vectors[2], 'Y2  W x2')
    e.load_gradient(m.gradient_beats(gradients[1]))
    e.load_vector(0, m.vector_beats(vectors[0]))
    e.forward(0)
    out.extend(e.read_results())
    names.append('YG  dy1 + W x0 (FORWARD after LOAD_GRADIENT)')
    e.load_gradient(m.gradient_beats(gradients[0]))
    e.transposed()
    out.extend(e.read_results())
    names.append('DX0 W^T dy0')
    e.transposed()
    out.extend(e.read_results())
    names.append('DXZ TRANSPOSED on cleared partial sums')
    e.load_gradient(m.gradient_beats(gradients[1]))
    e.transposed()
    out.extend(e.read_results())
    names.append('DX1 W^T dy1')

    groups = [len(m.issue_groups(tile, lanes)) for tile in weights]
    return beats, out, names, groups


def transposed_set(rng, lanes):
    weights = transposed_weights(rng)
    vectors = [random_vector(rng) for _ in range(3)]
    gradients = [random_gradient(rng, 0.02) for _ in range(2)]
    beats = input_beats(weights, vectors, gradients)
    e = model_of(beats, lanes)
    out = []
    names = []
    for index, gradient in enumerate(gradients):
        e.load_gradient(m.gradient_beats(gradient))
        e.transposed()
        out.extend(e.read_results())
        names.append('DX%d W^T dy%d' % (index, index))
    e.load_vector(0, m.vector_beats(vectors[0]))
    e.forward(0)
    out.extend(e.read_results())
    names.append('Y0  W x0')
    return beats, out, names, None


def edge_set(rng, lanes):
    weights = edge_weights(rng, lanes)
    check_repeat_distances(weights[2], lanes)
    vectors = [random_vector(rng, 0.1) for _ in range(3)]
    gradients = [random_gradient(rng, 0.1) for _ in range(2)]
    spare = empty_weights(rng)
    beats = input_beats(weights, vectors, gradients, spare)
    e = model_of(beats, lanes)
    out = []
    names = []
    e.load_vector(1, m.vector_beats(vectors[1]))
    e.forward(1)
    out.extend(e.read_results())
    names.append('Y1  W x1')
    e.load_gradient(m.gradient_beats(gradients[0]))
    e.transposed()
    out.extend(e.read_results())
    names.append('DX0 W^T dy0')
    e.load_weights(beats[IN_W1:IN_BEATS])
    e.forward(1)
    out.extend(e.read_results())
    names.append('YE  empty weights')
    e.load_gradient(m.gradient_beats(gradients[1]))
    e.transposed()
    out.extend(e.read_results())
    names.append('DXE empty weights, dy1')
    return beats, out, names, None


def special_set_cases(rng, lanes):
    weights, x_special, quiet_rows = special_set(rng)
    x_fuzz = [bf16_any(rng) for _ in range(m.COLUMNS)]
    dy = [bf16_any(rng) if rng.random() < 0.1 else bf16_normal(rng, -30, 30)
          for _ in range(m.ROWS)]
    dy[quiet_rows[0]] = 0x0040
    dy[quiet_rows[1]] = 0x8023
    dy_plain = random_gradient(rng)
    beats = input_beats(weights, [x_special, x_fuzz, x_special], [dy, dy_plain])
    e = model_of(beats, lanes)
    out = []
    names = []
    e.load_vector(0, m.vector_beats(x_special))
    e.forward(0)
    out.extend(e.read_results())
    names.append('Y0  W x0 (arithmetic cases)')
    e.load_vector(1, m.vector_beats(x_fuzz))
    e.forward(1)
    out.extend(e.read_results())
    names.append('Y1  W x1 (random bit patterns)')
    e.load_gradient(m.gradient_beats(dy))
    e.forward(0)
    out.extend(e.read_results())
    names.append('YG  dy0 + W x0 (FORWARD after LOAD_GRADIENT)')
    e.load_gradient(m.gradient_beats(dy))
    e.transposed()
    out.extend(e.read_results())
    names.append('DX0 W^T dy0')
    return beats, out, names, None


def conflict_free_set(rng, lanes):
    weights = conflict_free_weights(rng)
    for tile in weights:
        check_conflict_free(tile)
    vectors = [random_vector(rng) for _ in range(3)]
    gradients = [random_gradient(rng) for _ in range(2)]
    beats = input_beats(weights, vectors, gradients)
    e = model_of(beats, lanes)
    e.load_vector(0, m.vector_beats(vectors[0]))
    e.forward(0)
    out = e.read_results()
    groups = [len(m.issue_groups(tile, lanes)) for tile in weights]
    return beats, out, ['Y0  W x0 (the same at every lane count)'], groups


# -----------------------------------------------------------------------------
# BIST records
# -----------------------------------------------------------------------------

def bist_expectations():
    """Expected BIST_RECORD words and the robustness of their fault timing."""
    late_step = int((BIST_A_LATE_NS - BIST_A_START_NS) / PERIOD_NS)
    records = []

    # Tile 2 fails first in bank 5 and later in its pointer RAM, a lower macro.
    def bist_a(active):
        return m.bist_record({
            33: [(77, 40, 1, 0), (100, 3, 1, 0)],
            25: [(200, 5, 0, 0)],
            2:  [(0, 100, 1, active)],
        })

    expected = bist_a(late_step)
    for active in range(1100, 2500, 50):
        assert bist_a(active) == expected
        assert m.march_first_failure(2, [(0, 100, 1, active)]) == (3, 0)
    assert expected[1] == 25
    records.append(m.bist_record_word(*expected))

    records.append(m.bist_record_word(*m.bist_record({})))

    bist_b_faults = {
        37: [(3, 7, 1, 0)],
        14: [(200, 31, 0, 0)],
        35: [(5, 60, 0, 0)],
    }
    records.append(m.bist_record_word(*m.bist_record(bist_b_faults)))

    # bist_c: three runs, each with one more set of faults present from its
    # start. Tile 3 alone, then tile 1 banks 1 and 2 with bank 1 failing
    # later, then vector buffer half 1.
    faults = {38: [(129, 100, 0, 0)]}
    records.append(m.bist_record_word(*m.bist_record(faults)))
    faults[18] = [(90, 50, 0, 0)]
    faults[19] = [(20, 9, 1, 0)]
    assert m.march_first_failure(19, faults[19]) < m.march_first_failure(18, faults[18])
    records.append(m.bist_record_word(*m.bist_record(faults)))
    faults[1] = [(150, 33, 1, 0)]
    records.append(m.bist_record_word(*m.bist_record(faults)))

    # bist_b, last run: tile 0 bank 7 joins in element 1 as its tile's only
    # failing macro and is below every other failing macro.
    bist_b_faults[13] = [(20, 33, 0, 0)]
    expected = m.bist_record(bist_b_faults)
    assert expected[1:3] == (13, 1)
    records.append(m.bist_record_word(*expected))

    # bist_c, fourth run: vector buffer half 0 joins in element 1 and fails
    # later in it than half 1, so the record moves to the lower macro.
    faults[0] = [(200, 5, 1, 0)]
    assert m.march_first_failure(0, faults[0]) > m.march_first_failure(1, faults[1])
    expected = m.bist_record(faults)
    assert expected[1:4] == (0, 1, 200)
    records.append(m.bist_record_word(*expected))
    return records


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

SETS = [
    ('random',        random_set,         1001),
    ('transposed',    transposed_set,     1002),
    ('edges',         edge_set,           1003),
    ('special',       special_set_cases,  1004),
    ('conflict_free', conflict_free_set,  1005),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      '..', 'tests', 'cases'))
    parser.add_argument('--lanes', type=int, choices=(4, 5, 6),
                        help='lane count of the cases (default: LANES of rtl/sge_pkg.sv)')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lanes = args.lanes if args.lanes else m.package_lanes()

    for name, build, seed in SETS:
        rng = random.Random(seed)
        beats, out, names, groups = build(rng, lanes)
        layout = ['input layout: W0 @%d, V0 @%d, V1 @%d, V2 @%d, DY0 @%d, DY1 @%d, W1 @%d'
                  % (IN_W0, IN_V0, IN_V1, IN_V2, IN_DY0, IN_DY1, IN_W1)]
        write_hex(os.path.join(args.out, name + '_in.hex'),
                  'Input beats of data set "%s".' % name, beats, notes=layout)
        offsets = []
        position = 0
        lengths = []
        for label in names:
            offsets.append('%s @%d' % (label, position))
            length = m.FORWARD_BEATS if label.startswith('Y') else m.DX_BEATS
            lengths.append(length)
            position += length
        assert position == len(out)
        write_hex(os.path.join(args.out, name + '_out.hex'),
                  'Expected output beats of data set "%s".' % name, out, notes=offsets)
        if groups:
            print('%s: forward issue groups per tile %s' % (name, groups))

    write_hex(os.path.join(args.out, 'bist_out.hex'),
              'Expected BIST_RECORD words: bist_a, clean run, bist_b, bist_c runs 1 to 3, bist_b last run, '
              'bist_c run 4.',
              bist_expectations(), digits=8)
    write_hex(os.path.join(args.out, 'meta.hex'),
              'LANES the cases were generated for.', [lanes], digits=8)


if __name__ == '__main__':
    main()
