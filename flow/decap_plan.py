#!/usr/bin/env python3
import argparse
import csv
import math
import re
from collections import defaultdict

TREE_PATTERN = re.compile(r"^(clkbuf_|clk_trunk_buffer_|sram_clock_buffer_|sram_relay_buffer_)")
REGISTER_PATTERN = re.compile(r"^sg13g2_(s?dfrbpq?|dllrq|dlhq|dlhrq)_\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="per-instance power of the workload's power run")
parser.add_argument("--def", dest="def_file", required=True, help="the routed layout of that run")
parser.add_argument("--lef", required=True, action="append")
parser.add_argument("--regions", required=True, help="region boxes of the placement (name x0 y0 x1 y1)")
parser.add_argument("--tile", type=float, default=100.0)
parser.add_argument("--frequency", type=float, default=130e6)
parser.add_argument("--power-volts", type=float, default=1.20, help="supply of the power run's corner")
parser.add_argument("--droop", type=float, default=0.054, help="V, the block's own droop budget")
parser.add_argument("--edge-window", type=float, default=0.5e-9, help="s, the clock edge's burst")
parser.add_argument("--sram-window", type=float, default=3.8e-9, help="s, an SRAM access's draw after the edge")
parser.add_argument("--intrinsic", type=float, default=0.5e-15, help="F per um2 of quiet cell area")
parser.add_argument("--source", default="release 1.2", help="the run that gave the power and layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# CELL SIZES
sizes = {}
for lef in args.lef:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

# PLACEMENT
units = None
die = None
places = {}
in_components = False
pending = ""
for line in open(args.def_file):
    if units is None and line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(v) for v in re.findall(r"-?\d+", line)]
        die = (numbers[2] / units, numbers[3] / units)
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        pending += line
        if not line.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending, re.S)
        pending = ""
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, width, height)
if not places or die is None:
    raise SystemExit("no placed components in " + args.def_file)

columns = math.ceil(die[0] / args.tile)
rows = math.ceil(die[1] / args.tile)

# REGIONS
# ACS arrays, the survivor banks' write strips (the wrapper strips beside the Viterbi banks) and
# the other SRAM wrappers, taken from the placement's region boxes.
macros = {name: place for name, place in places.items() if place[0].startswith("RM_")}
regions = []
for line in open(args.regions):
    words = line.split()
    if words[:1] != ["REGION"]:
        continue
    name = words[1]
    box = tuple(float(v) for v in words[2:6])
    if name.startswith("array_"):
        kind = "ACS array"
    else:
        kind = "SRAM wrapper"
        for macro, (master, x, y, width, height) in macros.items():
            if ".u_viterbi.u_bank_" in macro and x <= box[0] + 1 and x + width >= box[2] - 1 \
                    and (abs(box[3] - y) < 20 or abs(box[1] - (y + height)) < 20):
                kind = "survivor write strip"
    regions.append((kind, box))
if not any(kind == "ACS array" for kind, box in regions):
    raise SystemExit("no ACS array regions in " + args.regions)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


# CHARGE BY TILE
# Each instance's charge goes to the tile of its centre. Clock buffers and registers draw half of
# their internal charge at each clock edge, and the charge of the nets they drive at the rising
# edge, when those nets rise. The rest of the logic spreads its charge over the cycle. An SRAM
# draws its access at the rising edge and over its clock-to-output time, and that charge goes to
# the tiles around the macro, since none of its own capacitance is known.
charge_scale = 1.0 / (args.power_volts * args.frequency)
tiles = defaultdict(lambda: defaultdict(float))
srams = []
missing = 0
with open(args.instances) as table:
    reader = csv.DictReader(table, delimiter="\t")
    for row in reader:
        place = places.get(row["instance"])
        if place is None:
            missing += 1
            continue
        master, x, y, width, height = place
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        if master.startswith("RM_"):
            srams.append(((x, y, x + width, y + height), (internal + switching) * charge_scale))
            continue
        key = (int((x + width / 2) // args.tile), int((y + height / 2) // args.tile))
        tile = tiles[key]
        tile["dynamic_w"] += internal + switching
        quiet = True
        if TREE_PATTERN.match(row["instance"]):
            tile["tree_w"] += internal + switching
            tile["rise_c"] += (internal / 2 + switching) * charge_scale
            quiet = False
        elif REGISTER_PATTERN.match(master):
            tile["register_w"] += internal + switching
            tile["rise_c"] += (internal / 2 + switching) * charge_scale
            quiet = False
        if quiet and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            tile["quiet_um2"] += width * height
        if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            tile["cell_um2"] += width * height
if missing:
    raise SystemExit(f"{missing} instances of the power run are not in the layout")
if not srams:
    raise SystemExit("no SRAM in the power run")


def tile_box(i, j):
    return (i * args.tile, j * args.tile, min((i + 1) * args.tile, die[0]), min((j + 1) * args.tile, die[1]))


def macro_cover(box):
    return sum(overlap(box, (x, y, x + w, y + h)) for master, x, y, w, h in macros.values())


period = 1.0 / args.frequency
for box, charge in srams:
    ring = []
    for j in range(rows):
        for i in range(columns):
            tile = tile_box(i, j)
            near = (box[0] - args.tile, box[1] - args.tile, box[2] + args.tile, box[3] + args.tile)
            area = (tile[2] - tile[0]) * (tile[3] - tile[1])
            if overlap(tile, near) > 0 and macro_cover(tile) < 0.5 * area:
                ring.append((i, j))
    local = charge * (1.0 - args.sram_window / period)
    for key in ring:
        tiles[key]["sram_w"] += charge / charge_scale / len(ring)
        tiles[key]["sram_c"] += local / len(ring)

# DEMAND
# The local capacitance must carry the rising edge's burst less what the supply delivers at its
# mean rate during the burst, within the droop budget. The logic's own draw in the burst takes its
# mean-rate share of the supply, so the credit counts the edge's charge alone. Quiet cells' own
# capacitance counts toward the need; registers and clock buffers switch and are not counted.
with open(args.output, "w", newline="") as output:
    output.write("# Generated by flow/decap_plan.py from the workload's per-instance power (typical corner) and\n")
    output.write(f"# the routed layout of {args.source}, at {args.frequency / 1e6:g} MHz with a droop budget of "
                 f"{args.droop * 1e3:g} mV;\n# capacitances in pF, charges in pC, areas in um2.\n")
    writer = csv.writer(output)
    writer.writerow(["x0", "y0", "x1", "y1", "region", "cell_um2", "dynamic_mw", "tree_mw", "register_mw",
                     "sram_mw", "cycle_pc", "rise_pc", "burst_pc", "sram_pc", "intrinsic_pf", "need_pf"])
    for j in range(rows):
        for i in range(columns):
            tile = tiles.get((i, j), {})
            box = tile_box(i, j)
            area = (box[2] - box[0]) * (box[3] - box[1])
            region = "logic"
            best = 0.0
            for kind, region_box in regions:
                shared = overlap(box, region_box)
                if shared > best and shared >= 0.1 * area:
                    region, best = kind, shared
            if region == "logic" and macro_cover(box) >= 0.5 * area:
                region = "macro"
            cycle = tile.get("dynamic_w", 0.0) * charge_scale
            edge = (tile.get("tree_w", 0.0) + tile.get("register_w", 0.0)) * charge_scale
            burst = max(tile.get("rise_c", 0.0) - edge * args.edge_window / period, 0.0)
            sram = tile.get("sram_c", 0.0)
            intrinsic = args.intrinsic * tile.get("quiet_um2", 0.0)
            need = max((burst + sram) / args.droop - intrinsic, 0.0)
            writer.writerow([f"{box[0]:.2f}", f"{box[1]:.2f}", f"{box[2]:.2f}", f"{box[3]:.2f}", region,
                             f"{tile.get('cell_um2', 0.0):.0f}", f"{tile.get('dynamic_w', 0.0) * 1e3:.4f}",
                             f"{tile.get('tree_w', 0.0) * 1e3:.4f}", f"{tile.get('register_w', 0.0) * 1e3:.4f}",
                             f"{tile.get('sram_w', 0.0) * 1e3:.4f}", f"{cycle * 1e12:.3f}",
                             f"{tile.get('rise_c', 0.0) * 1e12:.3f}", f"{burst * 1e12:.3f}", f"{sram * 1e12:.3f}",
                             f"{intrinsic * 1e12:.2f}", f"{need * 1e12:.2f}"])
print(f"tiles {columns} x {rows}, instances placed {len(places)}")
