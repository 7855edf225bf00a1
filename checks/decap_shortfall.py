#!/usr/bin/env python3
import argparse
import collections
import csv
import sys

# Need per tile from a demand table of the decap plan, against the decaps that the layout's decap
# stage placed in each tile (its decap_tiles.tsv). A tile short of its need leaves the difference to
# the chip.
parser = argparse.ArgumentParser(description="Decap need of a demand table against what a layout placed")
parser.add_argument("--demand", required=True, help="demand table written by flow/decap_plan.py")
parser.add_argument("--tiles", required=True, help="decap_tiles.tsv of the layout's decap stage")
parser.add_argument("--tile", type=float, default=100.0)
parser.add_argument("--label", default="")
args = parser.parse_args()

need = {}
regions = {}
with open(args.demand) as table:
    rows = csv.DictReader(line for line in table if not line.startswith("#"))
    for row in rows:
        key = f"{int(round(float(row['x0']) / args.tile))},{int(round(float(row['y0']) / args.tile))}"
        need[key] = float(row["need_pf"])
        regions[key] = row["region"]

placed = {}
with open(args.tiles) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        placed[row["tile"]] = float(row["placed_pf"])

if not need or not placed:
    sys.exit(f"no tiles read: {len(need)} in the demand, {len(placed)} placed")
if set(need) != set(placed):
    sys.exit(f"the tiles differ: {len(set(need) - set(placed))} only in the demand, "
             f"{len(set(placed) - set(need))} only in the layout")

totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0, 0])
for key, value in need.items():
    for name in (regions[key], "total"):
        entry = totals[name]
        entry[0] += value
        entry[1] += placed[key]
        entry[2] += max(0.0, value - placed[key])
        entry[3] += 1
        entry[4] += value > placed[key] + 0.005

print(f"{args.label}{'region':22s} {'tiles':>6s} {'short':>6s} {'need pF':>9s} {'placed pF':>10s} {'left pF':>9s}")
for name in sorted(totals, key=lambda item: (item == "total", item)):
    value, done, short, tiles, short_tiles = totals[name]
    print(f"{args.label}{name:22s} {tiles:6d} {short_tiles:6d} {value:9.1f} {done:10.1f} {short:9.1f}")
