#!/usr/bin/env python3
"""IR map as a PNG from a drop solution's voltage file: the worst drop in each bin, blue at none to red at the limit."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

VOLTS = 0.7
# blue, cyan, green, yellow, red
STOPS = [(0.0, (40, 40, 160)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 0)), (1.0, (220, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    rows = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="Instance,Terminal,Layer,X,Y,Voltage as sign-off's ir/NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--limit-pct", type=float, required=True, help="drop shown as full red")
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    args = parser.parse_args()

    columns = int(args.die[0] / args.bin_um) + 1
    rows = int(args.die[1] / args.bin_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    supply = VOLTS if args.net == "VDD" else 0.0
    count = 0
    with open(args.voltages) as stream:
        reader = csv.reader(stream)
        if next(reader)[:2] != ["Instance", "Terminal"]:
            sys.exit(f"ir_map: {args.voltages} is not a voltage file")
        for instance, _, _, x, y, volts in reader:
            drop = 100 * abs(float(volts) - supply) / VOLTS
            column, row = int(float(x) / args.bin_um), int(float(y) / args.bin_um)
            if 0 <= column < columns and 0 <= row < rows:
                worst[row][column] = drop if worst[row][column] is None else max(worst[row][column], drop)
                count += 1
    if count == 0:
        sys.exit(f"ir_map: no point inside the die in {args.voltages}")

    # north up, and a colour bar on the right from none (bottom) to the limit (top)
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            drop = worst[row][column]
            line += [(0, 0, 0) if drop is None else colour(drop / args.limit_pct)] * args.scale
        bar = colour(row / (rows - 1))
        line += [(255, 255, 255)] * 4 + [bar] * 12
        pixels += [line] * args.scale
    write_png(args.png, pixels)
    peak = max(drop for line in worst for drop in line if drop is not None)
    print(f"ir_map: {args.png}, {count} points, worst {peak:.3f}% against a scale to {args.limit_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
