#!/usr/bin/env python3
import argparse
import re
import sys


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind = None
                elif name and words[0] == "CLASS":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name] = (kind, float(words[1]) * float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_components(path):
    components = []
    declared = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = pattern.match(line)
                if match:
                    components.append((match.group(1), match.group(2)))
    return declared, components


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area of a layout against a share of its cell area.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    masters = read_masters(args.lef)
    declared, components = read_components(args.layout)
    failures = []
    if declared is None or declared != len(components) or not components:
        failures.append(f"{args.layout}: {len(components)} components read, {declared} declared")

    # Hold repair names its buffers hold<N>. Delay cells serve only hold, wherever they come from.
    hold_name = re.compile(r"^hold\d+$")
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    unknown = set()
    for name, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind, area = masters[master]
        if kind is None or not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP"):
            continue
        cell_area += area
        if name.startswith("spare_"):
            continue
        if hold_name.match(name) or master.startswith("sg13g2_dlygate"):
            hold_area += area
            hold_count += 1
    unknown -= {master for master in unknown if master.startswith("RM_IHPSG13_")}
    for master in sorted(unknown):
        failures.append(f"master {master} has no LEF")
    if cell_area <= 0.0:
        failures.append("no cell area")

    share = 100.0 * hold_area / cell_area if cell_area > 0.0 else float("inf")
    if share >= args.limit_pct:
        failures.append(f"hold buffers take {share:.3f}% of cell area, limit {args.limit_pct}%")

    lines = [
        f"layout {args.layout}",
        f"cell area {cell_area:.1f} um2 (no macros, fill, decap or antenna diodes)",
        f"hold buffers {hold_count}, {hold_area:.1f} um2, {share:.3f}% of cell area, limit {args.limit_pct}%",
        "FAIL" if failures else "PASS",
    ]
    lines += [f"  {failure}" for failure in failures]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
