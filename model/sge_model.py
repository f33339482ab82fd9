# =============================================================================
# sge_model.py
# Reference model of the engine at its ports
# =============================================================================

import os
import re

from sge_fp import bf16_mul, fp32_add, POS_ZERO, NEG_ZERO

TILES          = 4
ROWS           = 2048
TILE_COLUMNS   = 256
COLUMNS        = TILES * TILE_COLUMNS
TILE_NONZEROS  = 2048

POINTER_BEATS  = TILE_COLUMNS // 8
NONZERO_BEATS  = TILE_NONZEROS // 8
WEIGHT_BEATS   = TILES * (POINTER_BEATS + NONZERO_BEATS)
VECTOR_BEATS   = COLUMNS // 16
GRADIENT_BEATS = ROWS // 16
FORWARD_BEATS  = ROWS // 8
DX_BEATS       = TILE_COLUMNS // 2

JOB_LOAD_WEIGHTS  = 1
JOB_LOAD_VECTOR   = 2
JOB_FORWARD       = 3
JOB_LOAD_GRADIENT = 4
JOB_TRANSPOSED    = 5
JOB_READ_RESULTS  = 6

ID_BASE        = 0x53470001


def package_lanes(root=None):
    """LANES as set in rtl/sge_pkg.sv."""
    if root is None:
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..')
    text = open(os.path.join(root, 'rtl', 'sge_pkg.sv')).read()
    match = re.search(r'localparam\s+int\s+LANES\s*=\s*(\d+)\s*;', text)
    if not match:
        raise RuntimeError('LANES not found in rtl/sge_pkg.sv')
    return int(match.group(1))


# -----------------------------------------------------------------------------
# Beat packing
# -----------------------------------------------------------------------------

def pack(fields, width):
    word = 0
    for index, value in enumerate(fields):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def unpack(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(count)]


def pointer_word(start, count):
    return (count << 16) | start


def nonzero_word(value, row):
    return ((value & 0xFFFF) << 16) | (row & 0xFFFF)


# -----------------------------------------------------------------------------
# Sparse weight block of one tile
# -----------------------------------------------------------------------------

class TileWeights:
    """Column pointers and nonzero words of one tile, as loaded."""

    def __init__(self, pointers=None, nonzeros=None):
        self.pointers = list(pointers) if pointers else [0] * TILE_COLUMNS
        self.nonzeros = list(nonzeros) if nonzeros else [0] * TILE_NONZEROS

    @classmethod
    def from_columns(cls, columns, padding=None):
        """columns: 256 lists of (value, row) in nonzero order."""
        pointers = []
        nonzeros = []
        for column in columns:
            pointers.append(pointer_word(len(nonzeros), len(column)))
            nonzeros.extend(nonzero_word(value, row) for value, row in column)
        if len(nonzeros) > TILE_NONZEROS:
            raise ValueError('more than 2048 nonzeros in a tile')
        filler = padding if padding is not None else [0] * TILE_NONZEROS
        nonzeros.extend(filler[len(nonzeros):TILE_NONZEROS])
        return cls(pointers, nonzeros)

    def column_range(self, column):
        word = self.pointers[column]
        start = word & 0xFFFF
        return range(start, start + (word >> 16))

    def used(self):
        """Nonzero indices in nonzero order, with their columns."""
        return [(index, column)
                for column in range(TILE_COLUMNS)
                for index in self.column_range(column)]


def weight_beats(tiles):
    beats = []
    for tile in tiles:
        for beat in range(POINTER_BEATS):
            beats.append(pack(tile.pointers[8 * beat:8 * beat + 8], 32))
        for beat in range(NONZERO_BEATS):
            beats.append(pack(tile.nonzeros[8 * beat:8 * beat + 8], 32))
    return beats


def vector_beats(values):
    return [pack(values[16 * beat:16 * beat + 16], 16) for beat in range(VECTOR_BEATS)]


def gradient_beats(values):
    return [pack(values[16 * beat:16 * beat + 16], 16) for beat in range(GRADIENT_BEATS)]


# -----------------------------------------------------------------------------
# Issue groups
# -----------------------------------------------------------------------------

def issue_groups(tile, lanes, transposed=False):
    """Issue groups of one tile's pass, as lists of nonzero indices."""
    groups = []
    if transposed:
        for column in range(TILE_COLUMNS):
            indices = list(tile.column_range(column))
            if not indices:
                groups.append([])
            for first in range(0, len(indices), lanes):
                groups.append(indices[first:first + lanes])
        return groups

    pending = [index for index, _ in tile.used()]
    position = 0
    while position < len(pending):
        recent = set()
        for group in groups[-3:]:
            recent.update(tile.nonzeros[index] & 0xFFFF for index in group)
        group = []
        rows = set()
        while position < len(pending) and len(group) < lanes:
            row = tile.nonzeros[pending[position]] & 0xFFFF
            if row in rows or row in recent:
                break
            group.append(pending[position])
            rows.add(row)
            position += 1
        groups.append(group)
    if not groups:
        groups.append([])
    return groups


# -----------------------------------------------------------------------------
# Transposed group sum
# -----------------------------------------------------------------------------

def group_sum(products, lanes):
    p = list(products) + [NEG_ZERO] * (lanes - len(products))
    if lanes == 3:
        return fp32_add(fp32_add(p[0], p[1]), p[2])
    if lanes == 4:
        return fp32_add(fp32_add(p[0], p[1]), fp32_add(p[2], p[3]))
    if lanes == 5:
        return fp32_add(fp32_add(fp32_add(p[0], p[1]), fp32_add(p[2], p[3])), p[4])
    if lanes == 6:
        return fp32_add(fp32_add(fp32_add(p[0], p[1]), fp32_add(p[2], p[3])),
                        fp32_add(p[4], p[5]))
    raise ValueError('LANES must be 3 to 6')


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    """State kept by the engine between jobs, and the jobs' results."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.tiles = [TileWeights() for _ in range(TILES)]
        self.halves = [[0] * COLUMNS, [0] * COLUMNS]
        self.partial = [[POS_ZERO] * ROWS for _ in range(TILES)]
        self.results = None
        self.result_kind = None

    def reset(self):
        self.partial = [[POS_ZERO] * ROWS for _ in range(TILES)]
        self.result_kind = None

    # Loads

    def load_weights(self, beats):
        assert len(beats) == WEIGHT_BEATS
        per_tile = POINTER_BEATS + NONZERO_BEATS
        for t in range(TILES):
            chunk = beats[t * per_tile:(t + 1) * per_tile]
            pointers = []
            nonzeros = []
            for beat in chunk[:POINTER_BEATS]:
                pointers.extend(unpack(beat, 32, 8))
            for beat in chunk[POINTER_BEATS:]:
                nonzeros.extend(unpack(beat, 32, 8))
            self.tiles[t] = TileWeights(pointers, nonzeros)

    def load_vector(self, half, beats):
        assert len(beats) == VECTOR_BEATS
        values = []
        for beat in beats:
            values.extend(unpack(beat, 16, 16))
        self.halves[half] = values

    def load_gradient(self, beats):
        assert len(beats) == GRADIENT_BEATS
        values = []
        for beat in beats:
            values.extend(unpack(beat, 16, 16))
        for t in range(TILES):
            self.partial[t] = [value << 16 for value in values]

    # Compute passes

    def forward(self, half):
        x = self.halves[half]
        for t, tile in enumerate(self.tiles):
            partial = self.partial[t]
            for index, column in tile.used():
                word = tile.nonzeros[index]
                row = word & 0x7FF
                product = bf16_mul(word >> 16, x[TILE_COLUMNS * t + column])
                partial[row] = fp32_add(partial[row], product)
        p = self.partial
        y = [fp32_add(fp32_add(p[0][r], p[1][r]), fp32_add(p[2][r], p[3][r]))
             for r in range(ROWS)]
        self.partial = [[POS_ZERO] * ROWS for _ in range(TILES)]
        self.results = y
        self.result_kind = 'forward'
        return y

    def transposed(self):
        dx = [[POS_ZERO] * TILE_COLUMNS for _ in range(TILES)]
        for t, tile in enumerate(self.tiles):
            partial = self.partial[t]
            for column in range(TILE_COLUMNS):
                indices = list(tile.column_range(column))
                accumulators = [POS_ZERO, POS_ZERO, POS_ZERO]
                for k, first in enumerate(range(0, len(indices), self.lanes)):
                    products = []
                    for index in indices[first:first + self.lanes]:
                        word = tile.nonzeros[index]
                        gradient = partial[word & 0x7FF] >> 16
                        products.append(bf16_mul(word >> 16, gradient))
                    total = group_sum(products, self.lanes)
                    accumulators[k % 3] = fp32_add(accumulators[k % 3], total)
                dx[t][column] = fp32_add(fp32_add(accumulators[0], accumulators[1]),
                                         accumulators[2])
        self.partial = [[POS_ZERO] * ROWS for _ in range(TILES)]
        self.results = dx
        self.result_kind = 'transposed'
        return dx

    # Output stream

    def read_results(self):
        """Output beats, or None for the 256 undefined beats after a reset."""
        if self.result_kind == 'forward':
            y = self.results
            return [pack(y[8 * beat:8 * beat + 8], 32) for beat in range(FORWARD_BEATS)]
        if self.result_kind == 'transposed':
            dx = self.results
            beats = []
            for beat in range(DX_BEATS):
                fields = []
                for t in range(TILES):
                    fields.extend([dx[t][2 * beat], dx[t][2 * beat + 1]])
                beats.append(pack(fields, 32))
            return beats
        return None


# -----------------------------------------------------------------------------
# Memory BIST
# -----------------------------------------------------------------------------

MARCH = [
    ('up',   ['w0']),
    ('up',   ['r0', 'w1', 'r1']),
    ('up',   ['r1', 'w0', 'r0']),
    ('down', ['r0', 'w1', 'r1']),
    ('down', ['r1', 'w0', 'r0']),
    ('up',   ['r0']),
]
MARCH_STEPS = sum(256 * len(ops) for _, ops in MARCH)


def macro_words(macro):
    """Depth of an engine macro number."""
    if macro < 3:
        return 256
    return 256 if (macro - 3) % 11 < 3 else 128


def macro_width(macro):
    if macro in (0, 1):
        return 64
    if macro == 2:
        return 256
    local = (macro - 3) % 11
    return (32, 128, 128)[local] if local < 3 else 64


def march_first_failure(macro, faults):
    """First failing read of one macro as (element, address), or None.

    faults: (address, bit, value, active_step), where active_step counts the
    lockstep March operations from 0 (one per operation, 256 addresses per
    element for every macro).
    """
    depth = macro_words(macro)
    ones = (1 << macro_width(macro)) - 1
    memory = [None] * depth
    step = 0
    for element, (direction, ops) in enumerate(MARCH):
        addresses = range(256) if direction == 'up' else range(255, -1, -1)
        for address in addresses:
            for op in ops:
                if address < depth:
                    if op[0] == 'w':
                        memory[address] = ones if op[1] == '1' else 0
                    else:
                        word = memory[address]
                        for fault_address, bit, value, active in faults:
                            if fault_address == address and step >= active:
                                word = (word & ~(1 << bit)) | (value << bit)
                        expect = ones if op[1] == '1' else 0
                        if word != expect:
                            return element, address
                step += 1
    return None


def bist_record(faults_by_macro):
    """Engine record (fail, macro, element, address) from each macro's faults."""
    best = None
    for macro, faults in faults_by_macro.items():
        first = march_first_failure(macro, faults)
        if first is None:
            continue
        key = (first[0], macro)
        if best is None or key < best[0]:
            best = (key, first[1])
    if best is None:
        return 0, 0, 0, 0
    (element, macro), address = best
    return 1, macro, element, address


def bist_record_word(fail, macro, element, address):
    return (fail << 31) | (1 << 30) | (macro << 16) | (element << 8) | address
