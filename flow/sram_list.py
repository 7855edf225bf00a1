#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind = None
                elif name and words[0] == "CLASS":
                    kind = words[1]
                elif name and words[0] == "SIZE":
                    macros[name] = (kind, float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_layout(path):
    units = None
    declared = None
    components = []
    entry = None
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                # An entry runs from its dash to its semicolon, over one line or several.
                if words[0] == "-":
                    entry = []
                if entry is not None:
                    entry.extend(words)
                    if entry[-1] == ";":
                        components.append(entry)
                        entry = None
    return units, declared, components


def placement(entry):
    for index, word in enumerate(entry):
        if word in ("PLACED", "FIXED", "COVER") and entry[index + 1] == "(":
            x, y, orientation = entry[index + 2], entry[index + 3], entry[index + 5]
            if entry[index + 4] != ")" or orientation not in ORIENTATIONS:
                return None
            return word, int(x), int(y), orientation
    return None


def main():
    parser = argparse.ArgumentParser(description="List the SRAM macros that a DEF places.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, or folders of them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = []
    for path in args.lef:
        if os.path.isdir(path):
            lefs.extend(sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".lef")))
        else:
            lefs.append(path)
    macros = read_macros(lefs)
    units, declared, components = read_layout(args.layout)
    if units is None or declared is None or declared != len(components):
        sys.exit(f"{args.layout}: {len(components)} components read, {declared} declared, units {units}")

    # MACROS BY CLASS
    # Every placed master must be known, so that no macro goes unlisted for want of its LEF.
    rows = []
    unknown = set()
    for entry in components:
        name, master = entry[1], entry[2]
        if master not in macros:
            unknown.add(master)
            continue
        kind, width, height = macros[master]
        if kind != "BLOCK":
            continue
        placed = placement(entry)
        if placed is None:
            sys.exit(f"{args.layout}: no placement read for {name}: {' '.join(entry)}")
        status, x, y, orientation = placed
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        rows.append({
            "instance": re.sub(r"\\(.)", r"\1", name),
            "macro": master,
            "width_um": f"{width:.3f}",
            "height_um": f"{height:.3f}",
            "orientation": orientation,
            "x_um": f"{x / units:.3f}",
            "y_um": f"{y / units:.3f}",
            "status": status,
        })
    if unknown:
        sys.exit(f"{args.layout}: no LEF for {', '.join(sorted(unknown))}")

    rows.sort(key=lambda row: row["instance"])
    with open(args.out + ".partial", "w", newline="") as listing:
        writer = csv.DictWriter(listing, fieldnames=list(rows[0]) if rows else ["instance"])
        writer.writeheader()
        writer.writerows(rows)
    os.replace(args.out + ".partial", args.out)
    print(f"wrote {args.out}: {len(rows)} macros of {len(components)} components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
