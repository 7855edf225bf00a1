#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_targets import clock_tree, read_layout, read_masters  # noqa: E402

HOLD_CELL = "sg13g2_dlygate4sd3_1"
SITE_WIDTH = 480


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    areas[name] = float(words[1]) * float(words[3])
                    name = None
    return areas


def edit_copy(source, target, edits):
    """Copies a DEF, giving each named component a new master or place."""
    pattern = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*?\(\s*)(-?\d+)(\s+)(-?\d+)(.*)$")
    left = dict(edits)
    with open(source) as layout, open(target, "w") as copy:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = pattern.match(line)
                if match and match.group(2) in left:
                    master, dx = left.pop(match.group(2))
                    parts = list(match.groups())
                    parts[3] = master or parts[3]
                    parts[5] = str(int(parts[5]) + dx)
                    line = "".join(parts) + "\n"
            copy.write(line)
    if left:
        sys.exit(f"{source}: components not found: {', '.join(sorted(left)[:5])}")


def main():
    parser = argparse.ArgumentParser(description="Runs the ECO target check on bad copies of a layout.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup-report", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    masters = read_masters(args.lef)
    areas = lef_areas(args.lef)
    base, _ = read_layout(args.base_def)
    eco, eco_nets = read_layout(args.eco_def)
    tree, _ = clock_tree(eco, eco_nets, masters)
    kind = {name: (record.get("class") or "") for name, record in masters.items()}
    macros = sorted(name for name, cell in eco.items() if kind.get(cell[0]) == "BLOCK")
    logic = sorted(name for name, cell in eco.items()
                   if kind.get(cell[0]) == "CORE" and name not in tree and name in base)
    buffers = sorted(name for name in tree if re.match(r"^sg13g2_buf_(\d+)$", eco[name][0]))
    if not macros or not logic or not buffers:
        sys.exit("no macro, logic cell or clock buffer to alter")

    # BAD COPIES
    cases = []
    cases.append(("macro_moved", {macros[0]: (None, 10 * SITE_WIDTH)}, "macro "))

    buffer = buffers[0]
    size = eco[buffer][0]
    other = "sg13g2_buf_2" if size != "sg13g2_buf_2" else "sg13g2_buf_4"
    cases.append(("clock_buffer_resized", {buffer: (other, 0)}, f"clock tree cell {buffer} resized"))

    base_count = sum(1 for cell in base.values() if kind.get(cell[0]) != "CORE SPACER")
    count = int(0.04 * base_count) + 1
    step = max(len(logic) // count, 1)
    cases.append(("cells_moved", {name: (None, SITE_WIDTH) for name in logic[::step][:count]},
                  "moved instances are"))

    cell_area = sum(areas.get(cell[0], 0.0) for cell in eco.values() if kind.get(cell[0]) == "CORE")
    hold_edits = {}
    hold_area = 0.0
    for name in logic[1::7]:
        if hold_area > 0.025 * cell_area:
            break
        hold_edits[name] = (HOLD_CELL, 0)
        hold_area += areas[HOLD_CELL]
    cases.append(("hold_area", hold_edits, "hold buffers:"))

    # Each case: name, DEF or None, setup reports, the failure that must be printed.
    runs = [("unchanged", args.eco_def, args.setup_report, None)]
    for name, edits, expected in cases:
        path = os.path.join(args.work, f"{name}.def")
        edit_copy(args.eco_def, path, edits)
        runs.append((name, path, args.setup_report, expected))

    negative = os.path.join(args.work, "setup_negative.rpt")
    with open(args.setup_report[0]) as report, open(negative, "w") as copy:
        copy.write(re.sub(r"^worst setup -?[0-9.]+ ns", "worst setup -0.012 ns", report.read(), flags=re.M))
    runs.append(("setup_negative", args.eco_def, [negative] + args.setup_report[1:], "setup slack -0.012"))
    runs.append(("setup_missing", args.eco_def, [os.path.join(args.work, "missing.rpt")] + args.setup_report[1:],
                 "no setup report"))

    # RUNS
    blind = []
    for name, layout, reports, expected in runs:
        report = os.path.join(args.work, f"{name}.rpt")
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                               "eco_targets.py"),
                                 "--base-def", args.base_def, "--eco-def", layout, "--lef", *args.lef,
                                 "--setup-report", *reports, "--report", report],
                                capture_output=True, text=True)
        failures = [line.strip() for line in result.stdout.splitlines() if line.startswith("  ")]
        if expected is None:
            good = result.returncode == 0
            verdict = "passes as it must" if good else f"fails: {'; '.join(failures[:3]) or result.stderr.strip()}"
        else:
            hits = [line for line in failures if expected in line]
            good = result.returncode == 1 and bool(hits)
            verdict = f"fails as it must: {hits[0]}" if good else \
                f"exit {result.returncode} without '{expected}': {'; '.join(failures[:3]) or result.stderr.strip()}"
        print(f"{name}: {verdict}")
        if not good:
            blind.append(name)
        if layout != args.eco_def:
            os.remove(layout)

    print(f"bad inputs: {len(runs) - 1 - len([name for name in blind if name != 'unchanged'])} of {len(runs) - 1} "
          f"failed as they must" + ("" if not blind else f"; wrong: {', '.join(blind)}"))
    return 1 if blind else 0


if __name__ == "__main__":
    sys.exit(main())
