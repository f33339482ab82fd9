#!/usr/bin/env python3
# =============================================================================
# cycle_model.py
# Cycle model of the tile's forward and transposed passes
# =============================================================================

import argparse
import random
import statistics
import sys
from collections import deque

# -----------------------------------------------------------------------------
# Sizes and latencies
# -----------------------------------------------------------------------------
ROWS            = 2048
TILES           = 4
TILE_COLUMNS    = 256
TILE_NONZEROS   = 2048
ADDER_STAGES    = 3
LOOP_CYCLES     = 6      # grant, read, three adder stages, write
RETURN_CYCLES   = 3      # grant, read, return crossbar
MULTIPLY_CYCLES = 2
JOIN_CYCLES     = 2 * ADDER_STAGES
TARGET          = 2.2


# -----------------------------------------------------------------------------
# Workloads
# -----------------------------------------------------------------------------
def random_columns(rng, columns, per_column):
    # Rows are distinct within a column, as the weight format requires.
    return [rng.sample(range(ROWS), per_column) for _ in range(columns)]


# -----------------------------------------------------------------------------
# Walker issue groups
# -----------------------------------------------------------------------------
def forward_groups(columns, lanes, spacing):
    nonzeros = [row for column in columns for row in column]
    history = deque(maxlen=spacing - 1)
    groups = []
    index = 0
    while index < len(nonzeros) or not groups:
        blocked = set().union(*history)
        group = []
        while index < len(nonzeros) and len(group) < lanes:
            row = nonzeros[index]
            if row in blocked or row in group:
                break
            group.append(row)
            index += 1
        groups.append(group)
        history.append(set(group))
    return groups


def transposed_groups(columns, lanes):
    groups = []
    ends = []
    for column in columns:
        if not column:
            groups.append([])
            ends.append(True)
            continue
        for start in range(0, len(column), lanes):
            groups.append(column[start:start + lanes])
            ends.append(start + lanes >= len(column))
    return groups, ends


# -----------------------------------------------------------------------------
# Arbiter
# -----------------------------------------------------------------------------
def arbitrate(groups, lanes, banks, depth):
    # Depth 1 is lockstep issue. With depth 2 a second group waits in the
    # lanes and takes the banks that the older group leaves idle. Groups still
    # enter at most one a cycle.
    pointer = [0] * banks
    window = deque()
    last_grant = [0] * len(groups)
    row_grant = {}
    min_gap = None
    next_group = 0
    cycle = 0
    while next_group < len(groups) or window:
        if len(window) < depth and next_group < len(groups):
            pending = {lane: row for lane, row in enumerate(groups[next_group])}
            window.append((next_group, pending))
            next_group += 1

        taken = set()
        for number, pending in window:
            by_bank = {}
            for lane, row in pending.items():
                bank = row % banks
                if bank not in taken:
                    by_bank.setdefault(bank, []).append(lane)
            for bank, candidates in by_bank.items():
                lane = min(candidates, key=lambda l: (l - pointer[bank]) % lanes)
                row = pending.pop(lane)
                pointer[bank] = (lane + 1) % lanes
                taken.add(bank)
                last_grant[number] = cycle
                if row in row_grant:
                    gap = cycle - row_grant[row]
                    min_gap = gap if min_gap is None else min(min_gap, gap)
                row_grant[row] = cycle

        while window and not window[0][1]:
            number, _ = window.popleft()
            last_grant[number] = max(last_grant[number], cycle)
        cycle += 1
    return last_grant, min_gap


# -----------------------------------------------------------------------------
# Forward pass
# -----------------------------------------------------------------------------
def forward_tile(columns, args, lanes):
    groups = forward_groups(columns, lanes, args.spacing)
    last_grant, min_gap = arbitrate(groups, lanes, args.banks, args.lookahead)
    cycles = args.fill + max(last_grant) + LOOP_CYCLES
    empty = sum(1 for group in groups if not group)
    return cycles, empty, len(groups), min_gap


def forward_run(args, lanes):
    rates = []
    slowest = []
    empty = 0
    total = 0
    busy = 0
    min_gap = None
    for seed in range(args.seeds):
        tile_cycles = []
        for tile in range(TILES):
            rng = random.Random(1000 * (args.seed + seed) + tile)
            columns = random_columns(rng, TILE_COLUMNS, TILE_NONZEROS // TILE_COLUMNS)
            cycles, tile_empty, tile_groups, gap = forward_tile(columns, args, lanes)
            tile_cycles.append(cycles)
            busy += cycles
            empty += tile_empty
            total += tile_groups
            if gap is not None:
                min_gap = gap if min_gap is None else min(min_gap, gap)
        slowest.append(max(tile_cycles))
        rates.append(TILE_NONZEROS / max(tile_cycles))
    return {
        "rate":          statistics.mean(rates),
        "worst":         min(rates),
        "cycles":        statistics.mean(slowest),
        "empty_groups":  100.0 * empty / total,
        "empty_cycles":  100.0 * empty / busy,
        "min_gap":       min_gap,
    }


# -----------------------------------------------------------------------------
# Transposed pass
# -----------------------------------------------------------------------------
def tree_levels(lanes):
    return (lanes - 1).bit_length()


def transposed_tile(columns, args, lanes):
    groups, ends = transposed_groups(columns, lanes)
    last_grant, _ = arbitrate(groups, lanes, args.banks, 1)
    arrival_delay = RETURN_CYCLES + MULTIPLY_CYCLES + ADDER_STAGES * tree_levels(lanes)

    # Group k of a column goes into partial k mod 3. A partial is busy for one
    # adder latency after each add, so a column's join waits for its last adds.
    ready = [0] * args.partials
    stall = 0
    previous_start = -1
    last_out = 0
    index = 0
    for number, group_grant in enumerate(last_grant):
        arrival = group_grant + arrival_delay
        partial = index % args.partials
        start = max(arrival, ready[partial], previous_start + 1)
        stall += start - arrival
        ready[partial] = start + ADDER_STAGES
        previous_start = start
        index += 1
        if ends[number]:
            join = max(ready)
            last_out = max(last_out, join + JOIN_CYCLES + 1)
            ready = [0] * args.partials
            index = 0
    return args.fill + last_out, stall


def transposed_run(args, lanes):
    in_order = [list(range(ROWS))] + [[] for _ in range(TILE_COLUMNS - 1)]
    ordered, ordered_stall = transposed_tile(in_order, args, lanes)

    shuffled = []
    short = []
    for seed in range(args.seeds):
        rng = random.Random(1000 * (args.seed + seed) + 99)
        rows = list(range(ROWS))
        rng.shuffle(rows)
        full = [rows] + [[] for _ in range(TILE_COLUMNS - 1)]
        shuffled.append(transposed_tile(full, args, lanes)[0])
        columns = random_columns(rng, TILE_COLUMNS, TILE_NONZEROS // TILE_COLUMNS)
        short.append(transposed_tile(columns, args, lanes)[0])
    return {
        "ordered":       ordered,
        "stall":         ordered_stall,
        "shuffled":      statistics.mean(shuffled),
        "short":         statistics.mean(short),
    }


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Tile scatter and gather cycle model")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5, 6])
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--spacing", type=int, default=4,
                        help="groups between two nonzeros of one row (forward)")
    parser.add_argument("--lookahead", type=int, choices=[1, 2], default=1,
                        help="groups the arbiter sees at once")
    parser.add_argument("--partials", type=int, default=3)
    parser.add_argument("--fill", type=int, default=12,
                        help="cycles from pass start to the first grant request")
    parser.add_argument("--seeds", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true",
                        help=f"fail when the four-lane rate is under {TARGET}")
    args = parser.parse_args()

    print(f"banks {args.banks}, spacing {args.spacing} groups, lookahead {args.lookahead}, "
          f"partials {args.partials}, fill {args.fill} cycles, "
          f"{args.seeds} seeds of {TILES} tiles from seed {args.seed}")
    print()
    columns = ("lanes", "nz/cycle", "worst", "% peak", "cycles", "empty grp %", "empty cyc %",
               "min gap", "T ordered", "T shuffled", "T short")
    widths = (5, 8, 6, 6, 7, 11, 11, 7, 9, 10, 7)
    print("  ".join(f"{name:>{width}}" for name, width in zip(columns, widths)))

    results = {}
    for lanes in args.lanes:
        forward = forward_run(args, lanes)
        transposed = transposed_run(args, lanes)
        results[lanes] = (forward, transposed)
        gap = "-" if forward["min_gap"] is None else forward["min_gap"]
        row = (lanes,
               f"{forward['rate']:.3f}",
               f"{forward['worst']:.3f}",
               f"{100.0 * forward['rate'] / lanes:.1f}",
               f"{forward['cycles']:.1f}",
               f"{forward['empty_groups']:.2f}",
               f"{forward['empty_cycles']:.2f}",
               gap,
               transposed["ordered"],
               f"{transposed['shuffled']:.1f}",
               f"{transposed['short']:.1f}")
        print("  ".join(f"{value:>{width}}" for value, width in zip(row, widths)))

    if not args.check:
        return 0

    print()
    failures = []
    if 4 not in results:
        failures.append("the four-lane case was not run")
    else:
        forward, transposed = results[4]
        if forward["rate"] < TARGET:
            failures.append(f"four-lane rate {forward['rate']:.3f} is under {TARGET}")
    for lanes, (forward, transposed) in results.items():
        # A same-row update closer than four cycles would have to wait in the
        # bank loop, which the six-cycle loop does not allow.
        if forward["min_gap"] is not None and forward["min_gap"] < 4:
            failures.append(f"{lanes} lanes: same-row grants {forward['min_gap']} cycles apart")
        if transposed["stall"]:
            failures.append(f"{lanes} lanes: column accumulator stalled {transposed['stall']} cycles")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
