#!/usr/bin/env python3
"""Draws the decaps of a routed DEF as a PNG: decap area per 10 um bin in orange, macros grey, spare
cells green, and each tile that holds less than the plan's need outlined in red."""
import argparse
import re
import struct
import sys
import zlib

BIN = 10.0
MACRO = (90, 90, 90)
SPARE = (60, 220, 90)
SHORT = (235, 40, 40)
BACKGROUND = (15, 15, 15)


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
    parser.add_argument("--tiles", required=True, help="the decap stage's table of tiles")
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1400)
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

    units, die = None, None
    decap_area = {}
    macros, spares = [], []
    section = False
    for line in open(args.layout):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            die = [float(v) / units for v in re.findall(r"-?\d+", line)[:4]]
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section and line.lstrip().startswith("-"):
            fields = line.split()
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            name, master = fields[1], fields[2]
            x, y = int(match.group(1)) / units, int(match.group(2)) / units
            if master not in sizes:
                raise SystemExit(f"no size for {master}")
            width, tall = sizes[master]
            if master.startswith("RM_IHPSG13"):
                macros.append((x, y, x + width, y + tall))
            elif master.startswith("sg13g2_decap_"):
                key = (int(x // BIN), int(y // BIN))
                decap_area[key] = decap_area.get(key, 0.0) + width * tall
            elif name.startswith("spare_") and "tielo" not in master:
                spares.append((x, y))
    if not decap_area or die is None:
        raise SystemExit(f"no decap or die area in {args.layout}")

    short = []
    with open(args.tiles) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if float(row["placed_pf"]) + 0.034 < float(row["need_pf"]):
                tile_x, tile_y = (int(v) for v in row["tile"].split(","))
                short.append((tile_x * args.tile, tile_y * args.tile))

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[BACKGROUND] * args.width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for py in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            row = pixels[py]
            for px in range(max(0, int((x0 - die[0]) * scale)), min(args.width, int((x1 - die[0]) * scale) + 1)):
                row[px] = colour

    for box in macros:
        paint(*box, MACRO)
    for (i, j), area in decap_area.items():
        share = min(area / (BIN * BIN), 1.0)
        paint(i * BIN, j * BIN, (i + 1) * BIN, (j + 1) * BIN, (int(60 + 195 * share), int(30 + 120 * share), 10))
    radius = 2.5 / scale
    for x, y in spares:
        paint(x - radius, y - radius, x + radius, y + radius, SPARE)
    edge = 1.0 / scale
    for x, y in short:
        paint(x, y, x + args.tile, y + edge, SHORT)
        paint(x, y + args.tile - edge, x + args.tile, y + args.tile, SHORT)
        paint(x, y, x + edge, y + args.tile, SHORT)
        paint(x + args.tile - edge, y, x + args.tile, y + args.tile, SHORT)
    write_png(args.out, args.width, height, pixels)
    print(f"{sum(decap_area.values()):.0f} um2 of decap in {len(decap_area)} bins, {len(short)} tiles short "
          f"of the plan, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
