#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static drop maps of sign-off runs as one PNG
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib

SUPPLY_V = 0.7
BIN_UM = 2.0
FULL_SCALE_MV = 40.0
GAP = 8


def drop_grid(path, net, width, height):
    columns = int(width / BIN_UM) + 1
    rows = int(height / BIN_UM) + 1
    grid = [[0.0] * columns for _ in range(rows)]
    count = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            x = int(float(row["X location"]) / BIN_UM)
            y = int(float(row["Y location"]) / BIN_UM)
            if 0 <= x < columns and 0 <= y < rows:
                grid[y][x] = max(grid[y][x], drop * 1000.0)
                count += 1
    if count == 0:
        sys.exit(f"ir_map: no node read from {path}")
    return grid


# Black for no node, then blue through green and yellow to red at full scale
def colour(millivolts):
    if millivolts <= 0.0:
        return (0, 0, 0)
    level = min(millivolts / FULL_SCALE_MV, 1.0)
    if level < 0.5:
        return (0, int(510 * level), int(255 * (1 - 2 * level)))
    return (int(510 * (level - 0.5)), int(255 * (2 - 2 * level)), 0)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\0" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--map", nargs=2, action="append", required=True, metavar=("NET", "CSV"),
                        help="one per map; maps are laid out two to a row")
    parser.add_argument("output")
    args = parser.parse_args()

    width, height = args.size
    maps = [drop_grid(path, net, width, height) for net, path in args.map]
    rows = len(maps[0])
    columns = len(maps[0][0])
    per_row = 2
    lines = (len(maps) + per_row - 1) // per_row
    canvas = [[(255, 255, 255)] * (per_row * columns + GAP) for _ in range(lines * rows + (lines - 1) * GAP)]
    for index, grid in enumerate(maps):
        top = (index // per_row) * (rows + GAP)
        left = (index % per_row) * (columns + GAP)
        for y in range(rows):
            for x in range(columns):
                # North up
                canvas[top + rows - 1 - y][left + x] = colour(grid[y][x])
        worst = max(max(line) for line in grid)
        print(f"{args.map[index][0]:4s} {args.map[index][1]}: worst {worst:.2f} mV "
              f"({100.0 * worst / 1000.0 / SUPPLY_V:.2f}%)")
    write_png(args.output, canvas)


if __name__ == "__main__":
    main()
