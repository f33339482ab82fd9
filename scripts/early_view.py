#!/usr/bin/env python3
# =============================================================================
# early_view.py
# Early engine Liberty view from the late one
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_view  # noqa: E402

DELAY_KINDS = ("clock_to_output", "input_to_output")
TIMING_TYPES = {"rising_edge": ("clock_to_output", "rise"), "falling_edge": ("clock_to_output", "fall"),
                "combinational": ("input_to_output", "-")}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the early copy of an engine Liberty view.")
    parser.add_argument("late", help="view written by write_timing_model")
    parser.add_argument("arrivals", help="rows written by scripts/write_engine_views.tcl in the same session")
    parser.add_argument("output")
    parser.add_argument("--library", help="library name of the early view, the late one's with _early by default")
    parser.add_argument("--cell", default="sge_engine")
    parser.add_argument("--agreement", type=float, default=0.05,
                        help="largest difference in ps between a measured late arrival and the view's delay")
    return parser.parse_args()


def fail(message):
    print(f"early_view: FAIL, {message}")
    sys.exit(1)


def read_arrivals(path):
    """Late and early delays {(kind, port, related, edge, transition): (late, early, late_from, early_from)}."""
    rows = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != ["kind", "port", "related", "edge", "transition", "late_ps", "early_ps",
                              "late_from", "early_from"]:
                    fail(f"{path} line {number}: unexpected header")
                continue
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
            kind, port, related, edge, transition = fields[:5]
            if kind not in DELAY_KINDS:
                fail(f"{path} line {number}: unknown kind {kind}")
            try:
                late, early = float(fields[5]), float(fields[6])
            except ValueError:
                fail(f"{path} line {number}: delays are not numbers")
            key = (kind, port, related, edge, transition)
            if key in rows:
                fail(f"{path} line {number}: {' '.join(key)} given twice")
            rows[key] = (late, early, fields[7], fields[8])
    if not rows:
        fail(f"{path} holds no rows")
    return rows


# -----------------------------------------------------------------------------
# Shifts
# -----------------------------------------------------------------------------

def find_shifts(pins, arcs, rows, agreement):
    """Early less late for every delay arc of the view, after checking the late arrival against it."""
    shifts = {}
    for arc in arcs:
        if arc.kind not in DELAY_KINDS:
            continue
        key = (arc.kind, arc.port, arc.related, arc.edge, arc.transition)
        if key not in rows:
            fail(f"no arrival measured for {' '.join(key)} (view line {arc.line})")
        late, early, _, _ = rows[key]
        # The view's table holds its delay at the output's own capacitance
        view_late = arc.table.at(pins[arc.port][1])
        if abs(late - view_late) > agreement:
            fail(f"{' '.join(key)}: measured late {late:.3f} ps, view {view_late:.3f} ps, so the session's "
                 "conditions are not the view's")
        if early > late:
            fail(f"{' '.join(key)}: early {early:.3f} ps is later than late {late:.3f} ps")
        shifts[key] = early - late
    extra = sorted(set(rows) - set(shifts))
    if extra:
        fail(f"{len(extra)} measured arcs are not in the view: {', '.join(' '.join(key) for key in extra[:3])}")
    return shifts


# -----------------------------------------------------------------------------
# Rewrite
# -----------------------------------------------------------------------------

def shifted_values(line, shift):
    match = re.match(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$', line)
    if not match:
        return None
    values = [float(item) for item in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value + shift:.5f}" for value in values) + match.group(3)


def rewrite(text, shifts, library, source):
    """The late view's text with each delay table moved by its arc's shift."""
    lines = text.split("\n")
    pin = related = kind = edge = table = None
    changed = set()
    renamed = commented = False
    for index, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'^library\s*\(\s*"?([^")]+)"?\s*\)\s*\{$', stripped)
        if not renamed and match:
            lines[index] = f"library ({library or match.group(1) + '_early'}) {{"
            renamed = True
            continue
        if renamed and not commented and re.match(r"^comment\s*:", stripped):
            lines[index] = re.sub(r":.*", f': "{source}";', line)
            commented = True
            continue
        match = re.match(r'^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"^timing\s*\(\s*\)\s*\{", stripped):
            related = kind = edge = table = None
            continue
        match = re.match(r'^related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"^timing_type\s*:\s*(\w+)\s*;", stripped)
        if match:
            kind, edge = TIMING_TYPES.get(match.group(1), (None, None))
            continue
        match = re.match(r"^(cell_rise|cell_fall|rise_transition|fall_transition|\w+)\s*\(.*\{$", stripped)
        if match:
            table = match.group(1)
            continue
        if stripped == "}":
            table = None
            continue
        if table in ("cell_rise", "cell_fall") and kind and stripped.startswith("values"):
            key = (kind, pin, related, edge, table[5:])
            if key not in shifts:
                fail(f"view line {index + 1}: {' '.join(key)} has no shift")
            if key in changed:
                fail(f"view line {index + 1}: {' '.join(key)} has a second table")
            new = shifted_values(line, shifts[key])
            if new is None:
                fail(f"view line {index + 1}: the values of {' '.join(key)} are not on one line")
            lines[index] = new
            changed.add(key)
    if not renamed or not commented:
        fail("the view has no library name or comment to replace")
    missed = sorted(set(shifts) - changed)
    if missed:
        fail(f"{len(missed)} delay tables were not found: {', '.join(' '.join(key) for key in missed[:3])}")
    return "\n".join(lines)


# The early view must hold the late view's pins and arcs, with only the
# delay tables moved and by the measured amount
def verify(late_path, early_path, cell, shifts):
    late_pins, late_arcs = liberty_view.read(late_path, cell)
    early_pins, early_arcs = liberty_view.read(early_path, cell)
    if late_pins != early_pins:
        fail(f"{early_path} and {late_path} differ in their pins")
    if len(late_arcs) != len(early_arcs):
        fail(f"{early_path} has {len(early_arcs)} arcs, {late_path} {len(late_arcs)}")
    for late, early in zip(late_arcs, early_arcs):
        key = (late.kind, late.port, late.related, late.edge, late.transition)
        if key != (early.kind, early.port, early.related, early.edge, early.transition):
            fail(f"{early_path} line {early.line}: arc differs from {late_path} line {late.line}")
        shift = shifts.get(key, 0.0)
        if late.table.axis != early.table.axis or len(late.table.values) != len(early.table.values) or \
                any(abs(b - a - shift) > 1e-4 for a, b in zip(late.table.values, early.table.values)):
            fail(f"{early_path} line {early.line}: {' '.join(key)} is not the late table moved by {shift:.3f} ps")


def main():
    arguments = parse_arguments()
    for path in (arguments.late, arguments.arrivals):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    try:
        pins, arcs = liberty_view.read(arguments.late, arguments.cell)
    except (liberty_view.LibertyError, OSError) as error:
        fail(f"{arguments.late} not read: {error}")
    rows = read_arrivals(arguments.arrivals)
    shifts = find_shifts(pins, arcs, rows, arguments.agreement)

    with open(arguments.late) as handle:
        text = handle.read()
    source = (f"Generated by scripts/early_view.py from {os.path.basename(arguments.late)}, with each "
              "clock-to-output and input-to-output delay moved to the earliest arrival")
    early = rewrite(text, shifts, arguments.library, source)
    partial = arguments.output + ".new"
    with open(partial, "w") as handle:
        handle.write(early)
    try:
        verify(arguments.late, partial, arguments.cell, shifts)
    except liberty_view.LibertyError as error:
        fail(f"{partial} not read: {error}")
    os.replace(partial, arguments.output)

    def name(key):
        return f"{key[2]} to {key[1]} {key[4]}"

    for kind in DELAY_KINDS:
        keys = [key for key in shifts if key[0] == kind]
        if not keys:
            continue
        least = max(keys, key=lambda key: shifts[key])
        most = min(keys, key=lambda key: shifts[key])
        print(f"early_view: {len(keys)} {kind.replace('_', '-')} arcs moved by {shifts[least]:.1f} ps "
              f"({name(least)}) to {shifts[most]:.1f} ps ({name(most)})")
    print(f"OUTPUT early Liberty {arguments.output}")


if __name__ == "__main__":
    main()
