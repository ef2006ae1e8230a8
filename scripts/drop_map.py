#!/usr/bin/env python3
# =============================================================================
# drop_map.py : picture of the static IR drop over the die
# =============================================================================

import argparse
import csv
import struct
import sys
import zlib

# Colour scale from no drop (dark blue) to the limit and over (red)
SCALE = [(0.0, (20, 30, 90)), (0.25, (30, 110, 200)), (0.5, (60, 190, 120)),
         (0.75, (240, 210, 60)), (1.0, (220, 40, 30))]
EMPTY = (235, 235, 235)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-percent", type=float, required=True)
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    columns = int(arguments.die[0] / arguments.bin) + 1
    rows = int(arguments.die[1] / arguments.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with open(arguments.voltage_csv) as handle:
        reader = csv.DictReader(handle)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                print("drop map: no column '%s' in %s" % (field, arguments.voltage_csv))
                return 1
        for line, record in enumerate(reader, start=2):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                voltage = float(record["Voltage"])
            except (TypeError, ValueError):
                print("drop map: line %d of %s cannot be read" % (line, arguments.voltage_csv))
                return 1
            drop = voltage if arguments.ground else arguments.supply - voltage
            column, row = int(x / arguments.bin), int(y / arguments.bin)
            if not (0 <= column < columns and 0 <= row < rows):
                print("drop map: line %d lies outside the die" % line)
                return 1
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            count += 1
    if count == 0:
        print("drop map: %s holds no nodes" % arguments.voltage_csv)
        return 1

    limit = arguments.supply * arguments.limit_percent / 100.0
    pixels = [[EMPTY if drop is None else colour(drop / limit) for drop in worst[row]]
              for row in reversed(range(rows))]
    write_png(arguments.out, columns, rows, pixels)
    peak = max(drop for row in worst for drop in row if drop is not None)
    print("drop map: %d nodes, worst %.2f mV (%.3f%%), limit %.2f mV, %s"
          % (count, 1e3 * peak, 100 * peak / arguments.supply, 1e3 * limit, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
