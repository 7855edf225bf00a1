#!/usr/bin/env python3
"""Draws the spare pool of a routed DEF as a PNG: macros grey, spare delay cells red, buffers blue,
logic kit green, flops yellow, and the spares that an ECO's DEF connects ringed in white."""
import argparse
import re
import struct
import sys
import zlib

COLOURS = {"dlygate": (230, 60, 60), "buf": (70, 130, 255), "sdfrbp": (250, 220, 40)}
KIT = (60, 200, 90)
MACRO = (90, 90, 90)
BACKGROUND = (15, 15, 15)


def read_def(path):
    units, die, cells, nets = None, None, {}, {}
    section = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = [v / units for v in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("-"):
                fields = line.split()
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[fields[1]] = (fields[2], int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "nets" and line.lstrip().startswith("-"):
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if inst.startswith("spare_") and pin in ("X", "Y", "Q"):
                        nets[inst] = True
    if not cells or die is None:
        raise SystemExit(f"no components or die area in {path}")
    return die, cells, nets


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--eco-def")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs giving the macros' sizes")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        name = None
        for line in open(lef):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    die, cells, _ = read_def(args.layout)
    used = read_def(args.eco_def)[2] if args.eco_def else {}
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[BACKGROUND] * args.width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for py in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            row = pixels[py]
            for px in range(max(0, int((x0 - die[0]) * scale)), min(args.width, int((x1 - die[0]) * scale) + 1)):
                row[px] = colour

    spares = 0
    for name, (master, x, y) in cells.items():
        if master.startswith("RM_IHPSG13"):
            if master not in sizes:
                raise SystemExit(f"no size for {master}")
            width, tall = sizes[master]
            paint(x, y, x + width, y + tall, MACRO)
    radius = 3.0 / scale
    drawn = [(name, master, x, y) for name, (master, x, y) in cells.items()
             if name.startswith("spare_") and "tielo" not in master]
    # Unused spares first, then each used one ringed on top, so that no neighbour hides it.
    drawn.sort(key=lambda entry: entry[0] in used)
    for name, master, x, y in drawn:
        colour = next((c for key, c in COLOURS.items() if key in master), KIT)
        if name in used:
            paint(x - 3 * radius, y - 3 * radius, x + 3 * radius, y + 3 * radius, (255, 255, 255))
        paint(x - radius, y - radius, x + radius, y + radius, colour)
        spares += 1
    if spares == 0:
        raise SystemExit("no spare cell in the layout")
    write_png(args.out, args.width, height, pixels)
    print(f"{spares} spare gates drawn, {len(used)} of them used by the ECO, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
