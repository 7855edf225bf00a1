#!/usr/bin/env python3
"""Density map for the spare-cell plan.

Reads the routed base's DEF and an ECO's DEF (the cells that the ECO added or resized) and a CSV of
hold endpoints (checks/hold_endpoints.tcl), and counts them in tiles of the die, beside the share of
each tile that macros cover and the standard cells that it holds. Prints a text table; a tile is
named by its column letter (west to east) and row number (south to north).
"""
import argparse
import csv
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def components(path):
    """name -> (master, x_um, y_um) of every placed component, and the die (x0, y0, x1, y1) in um."""
    cells = {}
    die = None
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = tuple(v / units for v in (numbers[0], numbers[1], numbers[2], numbers[3]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                fields = line.split()
                name, master = fields[1], fields[2]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    raise SystemExit(f"unplaced or unread component line: {line.strip()}")
                cells[name] = (master, int(match.group(1)) / units, int(match.group(2)) / units)
    if not cells or die is None:
        raise SystemExit(f"no components or die area in {path}")
    return cells, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--endpoints", required=True, help="CSV endpoint,x_um,y_um,slack_ns")
    parser.add_argument("--narrow", type=float, default=0.02, help="ns; an endpoint under this is narrow")
    parser.add_argument("--columns", type=int, default=10)
    parser.add_argument("--rows", type=int, default=6)
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEFs whose macros' sizes to read")
    args = parser.parse_args()

    base, die = components(args.base_def)
    eco, _ = components(args.eco_def)
    x0, y0, x1, y1 = die
    tile_w = (x1 - x0) / args.columns
    tile_h = (y1 - y0) / args.rows

    def tile(x, y):
        column = min(args.columns - 1, max(0, int((x - x0) / tile_w)))
        row = min(args.rows - 1, max(0, int((y - y0) / tile_h)))
        return column, row

    sizes = {}
    for lef in args.macro_lef:
        name = None
        for line in open(lef):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))

    counts = {}
    def add(key, x, y, amount=1.0):
        counts.setdefault(tile(x, y), {}).setdefault(key, 0.0)
        counts[tile(x, y)][key] += amount

    added = resized = 0
    kinds = {}
    for name, (master, x, y) in eco.items():
        if FILL.match(master):
            continue
        if name not in base:
            added += 1
            kinds[master] = kinds.get(master, 0) + 1
            add("added", x, y)
        elif base[name][0] != master:
            resized += 1
            add("resized", x, y)
    for name, (master, x, y) in base.items():
        if FILL.match(master):
            continue
        if master.startswith("RM_IHPSG13"):
            if master not in sizes:
                raise SystemExit(f"no size for macro {master}: pass its LEF")
            width, height = sizes[master]
            # Spread the macro's area over the tiles it covers, one square micron grid of 10 um.
            step = 10.0
            yy = y + step / 2
            while yy < y + height:
                xx = x + step / 2
                while xx < x + width:
                    add("macro", xx, yy, step * step)
                    xx += step
                yy += step
        else:
            add("cells", x, y)

    endpoints = 0
    with open(args.endpoints) as handle:
        for row in csv.DictReader(handle):
            x, y, slack = float(row["x_um"]), float(row["y_um"]), float(row["slack_ns"])
            add("endpoints", x, y)
            if slack < args.narrow:
                add("narrow", x, y)
            endpoints += 1
    if endpoints == 0:
        raise SystemExit("no endpoints read")

    print(f"die {x1 - x0:.1f} x {y1 - y0:.1f} um in {args.columns} x {args.rows} tiles of "
          f"{tile_w:.1f} x {tile_h:.1f} um")
    print(f"ECO cells added {added} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}), resized {resized}")
    print(f"hold endpoints read {endpoints}; narrow (< {args.narrow} ns) counted apart")
    print()
    header = f"{'tile':5} {'macro%':>6} {'cells':>6} {'added':>5} {'resized':>7} {'endpoints':>9} {'narrow':>6}"
    print(header)
    for row in reversed(range(args.rows)):
        for column in range(args.columns):
            entry = counts.get((column, row), {})
            name = f"{chr(ord('A') + column)}{row + 1}"
            macro = 100.0 * entry.get("macro", 0.0) / (tile_w * tile_h)
            print(f"{name:5} {macro:6.0f} {entry.get('cells', 0):6.0f} {entry.get('added', 0):5.0f} "
                  f"{entry.get('resized', 0):7.0f} {entry.get('endpoints', 0):9.0f} {entry.get('narrow', 0):6.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
