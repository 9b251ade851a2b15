#!/usr/bin/env python3
"""Cell density picture from scripts/density_map.tcl's CSV.

    scripts/density_map.py CSV PNG [--pixels N]

Each bin is drawn as a square of N pixels, white at 0% of its area in
cells, through yellow and red to black at 100% or more. Fails on a line
that it cannot read.
"""
import argparse
import struct
import sys
import zlib

RAMP = [(0.0, (255, 255, 255)), (0.25, (255, 230, 120)), (0.5, (235, 90, 40)),
        (0.75, (150, 0, 30)), (1.0, (0, 0, 0))]


def colour(fill):
    fill = max(0.0, min(1.0, fill))
    for (low, a), (high, b) in zip(RAMP, RAMP[1:]):
        if fill <= high:
            t = (fill - low) / (high - low)
            return tuple(round(x + t * (y - x)) for x, y in zip(a, b))
    return RAMP[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--pixels", type=int, default=4)
    args = parser.parse_args()

    with open(args.csv) as table:
        header = table.readline().strip().split(",")
        if len(header) != 6 or header[0] != "bin_um":
            raise SystemExit(f"{args.csv}:1: not a density map header")
        bin_um, columns, rows = float(header[1]), int(header[3]), int(header[5])
        area = {}
        for number, line in enumerate(table, 2):
            fields = line.strip().split(",")
            if len(fields) != 3:
                raise SystemExit(f"{args.csv}:{number}: cannot parse: {line.strip()}")
            area[(int(fields[0]), int(fields[1]))] = float(fields[2])

    size = args.pixels
    image = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend(colour(area.get((column, row), 0.0) / (bin_um * bin_um)) * size)
        image.extend([line] * size)
    write_png(args.png, columns * size, rows * size, image)
    densest = max(area.items(), key=lambda item: item[1])
    print(f"density map: {args.png}, densest bin {densest[0]} at {100 * densest[1] / bin_um ** 2:.0f}%")


if __name__ == "__main__":
    sys.exit(main())
