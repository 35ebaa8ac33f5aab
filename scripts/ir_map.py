#!/usr/bin/env python3
"""IR drop map"""
import csv
import struct
import sys
import zlib
from pathlib import Path

# Colour scale from no drop (dark blue) to the limit (red) and beyond (white)
STOPS = [(0.0, (20, 30, 90)), (0.25, (40, 110, 200)), (0.5, (60, 190, 120)),
         (0.75, (240, 210, 60)), (1.0, (220, 40, 30))]


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    fraction = max(0.0, fraction)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 7:
        print("usage: ir_map.py VOLTAGE_CSV NET_V NOMINAL_V LIMIT_PCT DIE_W_UM,DIE_H_UM OUT.png")
        return 2
    source = Path(sys.argv[1])
    supply = float(sys.argv[2])
    nominal = float(sys.argv[3])
    limit = float(sys.argv[4]) / 100.0 * nominal
    die_width, die_height = (float(value) for value in sys.argv[5].split(","))
    out = Path(sys.argv[6])
    if not source.exists():
        print(f"ir_map: FAIL no file {source}")
        return 1

    # Read the instance voltages
    points = []
    with open(source) as stream:
        for row in csv.DictReader(stream):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                print(f"ir_map: FAIL unreadable row {row}")
                return 1
            points.append((x, y, volts))
    if not points:
        print(f"ir_map: FAIL no rows in {source}")
        return 1

    # Ground nets rise, supply nets fall
    drops = [(x, y, abs(volts - supply)) for x, y, volts in points]
    worst = max(drops, key=lambda point: point[2])

    # Keep the worst drop of each 1 um bin
    scale = 1.0
    width = int(die_width / scale) + 1
    height = int(die_height / scale) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = min(width - 1, max(0, int(x / scale)))
        line = min(height - 1, max(0, height - 1 - int(y / scale)))
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    pixels = [[(0, 0, 0) if value is None else colour(value / limit) for value in row] for row in grid]
    write_png(out, width, height, pixels)
    print(f"ir_map: {len(points)} points, worst drop {worst[2] * 1e3:.2f} mV "
          f"({100.0 * worst[2] / nominal:.2f} %) at ({worst[0]:.1f}, {worst[1]:.1f}) um, "
          f"limit {limit * 1e3:.2f} mV; map in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
