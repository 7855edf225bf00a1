#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def read_views(path):
    views = {"lef": [], "gds": [], "lyt": [], "map": []}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in views:
                sys.exit(f"{path}:{number}: unread line: {line.rstrip()}")
            if not os.path.isfile(words[1]):
                sys.exit(f"{path}:{number}: no file {words[1]}")
            views[words[0]].append(os.path.abspath(words[1]))
    if len(views["lyt"]) != 1 or len(views["map"]) != 1 or not views["lef"] or not views["gds"]:
        sys.exit(f"{path}: needs one lyt, one map, LEF and GDS files")
    return views


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cells' layouts into one GDS.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default=r"^RM_IHPSG13_\dP_BITKIT_16x2_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views = read_views(args.views)

    # DEF AND LEF
    # The LEF paths are given whole, because the technology file would take them from the DEF's
    # folder and a GDS streamed from elsewhere would lose its vias with only a warning.
    technology = db.Technology()
    technology.load(views["lyt"][0])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = views["lef"]
    config.map_file = views["map"][0]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.layout, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.layout}: no cell {args.top}")

    # CELL LAYOUTS
    # Each cell that the DEF places stands as its LEF abstract until its layout replaces it.
    library = db.Layout()
    for path in views["gds"]:
        library.read(path)
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = []
    for name in sorted(placed):
        if name.startswith("VIA_") or name.startswith("via"):
            continue
        source = library.cell(name)
        if source is None:
            missing.append(name)
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
    if missing:
        sys.exit(f"no layout for {', '.join(missing)}")

    # Empty cells other than the SRAM bit-cell placeholders mean a layout went missing.
    allowed = re.compile(args.allow_empty)
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and cell.name != args.top and not allowed.match(cell.name)]
    if empty:
        sys.exit(f"empty cells: {', '.join(sorted(empty)[:20])}")

    # LAYERS
    # Outlines, regions and blockages from the DEF have no GDS number and are dropped.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            layout.delete_layer(index)
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    layout.write(args.out + ".partial", db.SaveLayoutOptions())
    os.replace(args.out + ".partial", args.out)
    print(f"wrote {args.out}: top {args.top}, {len(placed)} cell kinds, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
