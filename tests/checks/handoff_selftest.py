#!/usr/bin/env python3
# =============================================================================
# handoff_selftest.py
# Liberty comparison against its good views and planted faults
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
COMPARE = os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts", "compare_port_timing.py")

# Each planted fault: the views it is planted in, pin, related pin, timing
# type, change, and how the comparison must name it, in its printout or as
# a row of its report (kind, port, related pin and side). An arc dropped
# from one view alone fails on the pair's differing arcs, so the dropped
# arc goes from both.
FAULTS = [
    ("scaled", ("late",), "s_axis_tdata[5]", "core_clk", "setup_rising", "scale",
     ("report", ("setup", "s_axis_tdata[5]", "core_clk", "-"), "outside")),
    ("dropped", ("late", "early"), "s_axis_tdata[17]", "core_clk", "setup_rising", "drop",
     ("report", ("setup", "s_axis_tdata[17]", "core_clk", "-"), "missing in view")),
    ("unreadable", ("late",), "s_axil_wdata[4]", "cfg_clk", "hold_rising", "when",
     ("printout", r"compare_port_timing: FAIL, .* not read: line \d+: timing group of s_axil_wdata\[4\] has when",
      None)),
    ("shifted", ("early",), "m_axis_tdata[7]", "core_clk", "rising_edge", "shift",
     ("report", ("clock_to_output", "m_axis_tdata[7]", "core_clk", "early"), "outside")),
]
SCALE = 1.05
SHIFT_PS = 40.0


def find_group(text, start):
    """End of the brace group whose '{' is the first one at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def plant(text, pin, related, kind, change):
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        raise ValueError(f"no pin {pin}")
    pin_end = find_group(text, match.start())
    found = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[match.start():pin_end]):
        start = match.start() + timing.start()
        end = find_group(text, start)
        group = text[start:end]
        if re.search(r'related_pin\s*:\s*"?' + re.escape(related) + r'"?\s*;', group) and \
                re.search(r"timing_type\s*:\s*" + kind + r"\s*;", group):
            found.append((start, end, group))
    if len(found) != 1:
        raise ValueError(f"{len(found)} {kind} arcs of {pin} to {related}")
    start, end, group = found[0]
    if change == "scale":
        def scaled(values):
            numbers = [f"{float(item) * SCALE:.5f}" for item in values.group(1).split(",")]
            return 'values("' + ",".join(numbers) + '")'
        group = re.sub(r'values\("([^"]*)"\)', scaled, group)
    elif change == "shift":
        def shifted(values):
            numbers = [f"{float(item) + SHIFT_PS:.5f}" for item in values.group(2).split(",")]
            return values.group(1) + 'values("' + ",".join(numbers) + '")'
        group, count = re.subn(r'(cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^{}]*?)values\("([^"]*)"\)', shifted, group)
        if count != 2:
            raise ValueError(f"{count} delay tables in the {kind} arc of {pin} to {related}")
    elif change == "drop":
        group = ""
    elif change == "when":
        group = group.replace("{", '{\n        when : "!scan_en";', 1)
    return text[:start] + group + text[end:]


def report_statuses(path):
    """Statuses by (kind, port, related, side) in a comparison report."""
    statuses = {}
    if not os.path.exists(path):
        return statuses
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("kind\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            statuses.setdefault(tuple(fields[:3]) + (fields[4],), set()).add(fields[9])
    return statuses


def main():
    parser = argparse.ArgumentParser(description="Run the Liberty comparison on good views and planted faults.")
    parser.add_argument("--view", required=True, help="late view")
    parser.add_argument("--early-view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tolerance", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    good = {}
    for view, path in (("late", arguments.view), ("early", arguments.early_view)):
        with open(path) as handle:
            good[view] = handle.read()

    # A fault goes into copies of its views, and the comparison reads them
    # with any other view as made
    cases = [("good", {"late": arguments.view, "early": arguments.early_view}, "pass", None)]
    for name, views, pin, related, kind, change, pattern in FAULTS:
        paths = dict(cases[0][1])
        try:
            for view in views:
                suffix = "" if view == "late" else "_early"
                paths[view] = os.path.join(arguments.work, f"sge_engine_slow{suffix}_{name}.lib")
                with open(paths[view], "w") as handle:
                    handle.write(plant(good[view], pin, related, kind, change))
        except ValueError as error:
            print(f"{name}: not run, the fault could not be planted: {error}")
            cases.append((name, None, "fail", pattern))
            continue
        cases.append((name, paths, "fail", pattern))

    failures = 0
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
    sides = {"setup_rising": "-", "hold_rising": "-", "rising_edge": "early"}
    planted = [(kinds[kind], pin, related, sides[kind]) for _, _, pin, related, kind, _, _ in FAULTS]
    print(f"{'case':<12} {'expected':<24} {'check':<7} {'seconds':>7}  result")
    for name, paths, outcome, expected in cases:
        if paths is None:
            failures += 1
            print(f"{name:<12} {outcome:<24} {'not run':<7} {0:>7}  WRONG")
            continue
        log = os.path.join(arguments.work, f"{name}.log")
        report = os.path.join(arguments.work, f"{name}.tsv")
        if os.path.exists(report):
            os.unlink(report)
        started = time.time()
        result = subprocess.run([sys.executable, COMPARE, paths["late"], arguments.flat,
                                 "--early-view", paths["early"], "--tolerance", arguments.tolerance,
                                 "--label", f"selftest {name}", "--report", report],
                                capture_output=True, text=True)
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        seen = "passed" if result.returncode == 0 else "failed"
        statuses = report_statuses(report)
        if outcome == "pass":
            # The good views may fail elsewhere (their verdict is in the log),
            # but never on an arc that a fault is planted on
            label = "planted arcs within"
            good_case = bool(statuses) and all(
                statuses.get(key) == {"ok"} for key in planted)
        else:
            kind, target, status = expected
            label = "fails, naming the arc"
            if kind == "report":
                good_case = result.returncode != 0 and status in statuses.get(target, set())
            else:
                good_case = result.returncode != 0 and re.search(target, result.stdout, re.M) is not None
        failures += not good_case
        print(f"{name:<12} {label:<24} {seen:<7} {time.time() - started:>7.1f}  {'ok' if good_case else 'WRONG'}"
              f"  ({log})")
    if failures:
        print(f"handoff-check-selftest: FAIL, {failures} cases did not behave")
        sys.exit(1)
    print("handoff-check-selftest: PASS, the comparison failed each planted fault by name and held the same "
          "arcs within tolerance in the good views")


if __name__ == "__main__":
    main()
