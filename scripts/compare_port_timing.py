#!/usr/bin/env python3
# =============================================================================
# compare_port_timing.py
# Engine Liberty views against flat port timing
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_view  # noqa: E402

FLAT_KINDS = ("setup", "hold", "clock_to_output", "input_to_output")
MARKS = ("static", "clock", "unreached")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare an engine's late and early Liberty views with flat "
                                                 "port timing.")
    parser.add_argument("liberty", help="late view, for setup, hold and late delays")
    parser.add_argument("flat", help="rows written by scripts/port_timing.tcl")
    parser.add_argument("--early-view", required=True, help="early view of the same corner, for early delays")
    parser.add_argument("--cell", default="sge_engine")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--label", default="", help="mode and corner, for the report")
    parser.add_argument("--report", help="file for every compared arc")
    parser.add_argument("--sta", default="sta", help="OpenSTA binary that must read the view")
    parser.add_argument("--supplies", default="VDD VSS", help="supply ports, which the netlist does not have")
    return parser.parse_args()


def fail(message):
    print(f"compare_port_timing: FAIL, {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_flat(path):
    """Arcs {key: (value, load, detail)} and port marks {port: mark}."""
    arcs = {}
    marks = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header[:7] != ["kind", "port", "related", "edge", "side", "transition", "value_ps"]:
                    fail(f"{path} line {number}: unexpected header")
                continue
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            kind = row["kind"]
            if kind in MARKS:
                marks[row["port"]] = kind if kind != "static" else f"static at {row['value_ps']}"
                continue
            if kind not in FLAT_KINDS:
                fail(f"{path} line {number}: unknown kind {kind}")
            try:
                value = float(row["value_ps"])
                load = None if row["load_ff"] == "-" else float(row["load_ff"])
            except ValueError:
                fail(f"{path} line {number}: value or load is not a number")
            key = (kind, row["port"], row["related"], row["edge"], row["side"], row["transition"])
            if key in arcs:
                fail(f"{path} line {number}: {key} given twice")
            arcs[key] = (value, load, row["detail"])
    if header is None:
        fail(f"{path} holds no rows")
    return arcs, marks


# OpenSTA must read the view as a chip's timing run would
def sta_reads(sta, liberty, cell):
    script = (f"read_liberty {{{os.path.abspath(liberty)}}}\n"
              f"if {{[llength [get_lib_cells */{cell}]] != 1}} {{ puts \"NO CELL\"; exit 1 }}\n"
              f"foreach pin [get_lib_pins */{cell}/*] {{ puts \"PIN [get_name $pin]\" }}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run([sta, "-no_splash", "-exit", path], capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"OpenSTA did not run on the view: {error}")
    finally:
        os.unlink(path)
    text = result.stdout + result.stderr
    problems = [line for line in text.splitlines() if re.match(r"(Error|Warning)\b", line)]
    names = set(re.findall(r"^PIN (\S+)$", text, re.M))
    if result.returncode != 0 or problems or not names:
        fail(f"OpenSTA did not read {liberty} cleanly: " + "; ".join(problems[:3] or text.splitlines()[-2:]))
    return names


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def describe(key):
    kind, port, related, edge, side, transition = key
    if kind in ("setup", "hold"):
        return f"{kind} {port} {transition} to {related} {edge}"
    if kind == "clock_to_output":
        return f"clock-to-output {side} {related} {edge} to {port} {transition}"
    return f"input-to-output {side} {related} to {port} {transition}"


def arc_key(arc):
    return (arc.kind, arc.port, arc.related, arc.edge, arc.transition)


def main():
    arguments = parse_arguments()
    for path in (arguments.liberty, arguments.early_view, arguments.flat):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    views = {}
    for side, path in (("late", arguments.liberty), ("early", arguments.early_view)):
        try:
            views[side] = liberty_view.read(path, arguments.cell)
        except (liberty_view.LibertyError, OSError) as error:
            fail(f"{path} not read: {error}")
    pins, lib_arcs = views["late"]
    early_pins, early_arcs = views["early"]
    sta_pins = sta_reads(arguments.sta, arguments.liberty, arguments.cell)
    if sta_reads(arguments.sta, arguments.early_view, arguments.cell) != sta_pins:
        fail(f"OpenSTA finds other pins in {arguments.early_view} than in {arguments.liberty}")
    flat, marks = read_flat(arguments.flat)

    # A chip reads the two views as a pair, so they must hold the same pins
    # and arcs
    if early_pins != pins:
        differing = sorted(name for name in set(pins) | set(early_pins) if pins.get(name) != early_pins.get(name))
        fail(f"the early view differs from the late one on {len(differing)} pins: {' '.join(differing[:4])}")
    late_keys = sorted(arc_key(arc) for arc in lib_arcs)
    early_keys = sorted(arc_key(arc) for arc in early_arcs)
    if late_keys != early_keys:
        counts = []
        for view, keys in (("late", set(late_keys) - set(early_keys)), ("early", set(early_keys) - set(late_keys))):
            examples = ", ".join(describe(key[:4] + ("-",) + key[4:]) for key in sorted(keys)[:2])
            counts.append(f"{len(keys)} only in the {view} view" + (f" ({examples})" if keys else ""))
        fail(f"the views' arcs differ: {', '.join(counts)}")
    early_by_key = {arc_key(arc): arc for arc in early_arcs}

    # OpenSTA names each bus as well as its bits
    buses = {port_group(name) for name in pins if port_group(name) != name}
    if sta_pins != set(pins) | buses:
        differing = sorted(sta_pins ^ (set(pins) | buses))
        fail(f"OpenSTA and this reader differ on {len(differing)} pins of {arguments.cell}: {' '.join(differing[:4])}")
    flat_ports = {key[1] for key in flat} | set(marks)
    supplies = [name for name in arguments.supplies.split() if name in pins]
    for name in supplies:
        if any(arc.port == name or arc.related == name for arc in lib_arcs):
            fail(f"supply pin {name} has timing arcs in the view")
    view_ports = set(pins) - set(supplies)
    if flat_ports != view_ports:
        only_lib = sorted(view_ports - flat_ports)
        only_flat = sorted(flat_ports - view_ports)
        fail(f"ports differ: {len(only_lib)} only in the view ({', '.join(only_lib[:4])}), "
             f"{len(only_flat)} only in the flat run ({', '.join(only_flat[:4])})")

    # Setup, hold and late delays come from the late view and early delays
    # from the early one, as a chip's timing run takes them
    expected = {}
    insertion = []
    for arc in lib_arcs:
        if arc.kind in liberty_view.INSERTION:
            insertion.append(arc)
            continue
        sides = ("late", "early") if arc.kind in ("clock_to_output", "input_to_output") else ("-",)
        for side in sides:
            key = (arc.kind, arc.port, arc.related, arc.edge, side, arc.transition)
            if key in expected:
                fail(f"{arguments.liberty} line {arc.line}: {describe(key)} given twice")
            expected[key] = (early_by_key[arc_key(arc)], arguments.early_view) if side == "early" \
                else (arc, arguments.liberty)

    rows = []
    problems = defaultdict(list)
    unmatched_early = []
    for key in sorted(set(expected) | set(flat)):
        kind, port, related, edge, side, transition = key
        arc, view = expected.get(key, (None, None))
        found = flat.get(key)
        if arc is None:
            rows.append((key, found[0], None, None, "missing in view"))
            problems["missing in view"].append(key)
            continue
        if found is None:
            # An early input-to-output delay without a flat early path (a
            # hold false path from the input) is not an arc of its own
            if side == "early" and kind == "input_to_output":
                unmatched_early.append(key)
                continue
            rows.append((key, None, None, None, "not in flat timing"))
            problems["not in flat timing"].append(key)
            continue
        # A chip's timing run loads the view's output with the pin's own
        # capacitance (the engine's wire to it) beside its external load
        load = found[1]
        if kind in ("clock_to_output", "input_to_output"):
            if load is None:
                fail(f"no output load for {port} in {arguments.flat}")
            load += pins[port][1]
        try:
            value = arc.table.at(load)
        except liberty_view.LibertyError as error:
            fail(f"{view}: {error}")
        difference = value - found[0]
        status = "ok" if abs(difference) <= arguments.tolerance else "outside"
        if status != "ok":
            problems["outside tolerance"].append(key)
        rows.append((key, found[0], value, difference, status))

    compared = [row for row in rows if row[3] is not None]
    if not compared:
        fail("no arc compared")

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    label = f" ({arguments.label})" if arguments.label else ""
    lines = [f"# compare_port_timing.py: {arguments.liberty} and {arguments.early_view} against "
             f"{arguments.flat}{label}",
             f"# tolerance {arguments.tolerance:.1f} ps; difference is view minus flat",
             "\t".join(("kind", "port", "related", "edge", "side", "transition",
                        "flat_ps", "view_ps", "difference_ps", "status", "flat_path"))]
    for key, flat_value, view_value, difference, status in rows:
        detail = flat[key][2] if key in flat else "-"
        lines.append("\t".join(list(key) + [
            "-" if flat_value is None else f"{flat_value:.2f}",
            "-" if view_value is None else f"{view_value:.2f}",
            "-" if difference is None else f"{difference:+.2f}",
            status, detail]))
    for arc in insertion:
        lines.append("\t".join((arc.kind, arc.port, "-", "-", "-", arc.transition, "-",
                                f"{arc.table.at(None):.2f}", "-", "not compared", "-")))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print(f"view   {arguments.liberty} (setup, hold and late delays)")
    print(f"view   {arguments.early_view} (early delays)")
    print(f"flat   {arguments.flat}{label}")
    print(f"ports  {len(pins)}: {sum(1 for mark in marks.values() if mark.startswith('static'))} static in the mode, "
          f"{sum(1 for mark in marks.values() if mark == 'clock')} clocks, "
          f"{sum(1 for mark in marks.values() if mark == 'unreached')} without a timed path")
    if supplies:
        print(f"NOTE   supply pins {' '.join(supplies)} are in the view as signal pins "
              f"({', '.join(pins[name][0] for name in supplies)}) without arcs")
    print(f"arcs   {len(compared)} compared within {arguments.tolerance:.1f} ps, "
          f"{len(insertion)} clock insertion values not compared")
    if unmatched_early:
        sources = sorted({key[2] for key in unmatched_early})
        print(f"NOTE   {len(unmatched_early)} early input-to-output delays not compared, as flat timing has no "
              f"early path from {', '.join(sources)}")
    print("")
    print(f"{'group':<16} {'kind':<24} {'arcs':>5} {'worst ps':>9} {'out':>4}  worst arc")
    groups = defaultdict(list)
    for row in compared:
        key = row[0]
        kind = key[0] if key[0] in ("setup", "hold") else f"{key[0]} {key[4]}"
        groups[(port_group(key[1]), kind)].append(row)
    for (group, kind), members in sorted(groups.items()):
        worst = max(members, key=lambda row: abs(row[3]))
        outside = sum(1 for row in members if row[4] != "ok")
        print(f"{group:<16} {kind.replace('_', '-'):<24} {len(members):>5} {worst[3]:>+9.1f} {outside:>4}  "
              f"{describe(worst[0])}")
    print("")

    # The largest few of each problem and kind of arc
    by_key = {row[0]: row for row in rows}
    for problem, keys in problems.items():
        kinds = defaultdict(list)
        for key in keys:
            kinds[(key[0], key[4])].append(key)
        for kind_keys in kinds.values():
            kind_keys.sort(key=lambda key: -abs(by_key[key][3] or 0))
            for key in kind_keys[:8]:
                row = by_key[key]
                figures = "" if row[3] is None else \
                    f": flat {row[1]:.1f} ps, view {row[2]:.1f} ps, difference {row[3]:+.1f} ps"
                print(f"FAIL  {problem}: {describe(key)}{figures}")
            if len(kind_keys) > 8:
                print(f"FAIL  {problem}: {len(kind_keys) - 8} more {describe(kind_keys[0]).split(' ')[0]} arcs "
                      f"in {arguments.report or 'the report'}")
    if problems:
        count = sum(len(keys) for keys in problems.values())
        print(f"compare_port_timing: FAIL{label}, {count} arcs: "
              + ", ".join(f"{len(keys)} {problem}" for problem, keys in problems.items()))
        sys.exit(1)
    print(f"compare_port_timing: PASS{label}, {len(compared)} arcs within {arguments.tolerance:.1f} ps")


if __name__ == "__main__":
    main()
