#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

# Static drop of one rail, from the voltage table of an IR analysis
# (instance, terminal, layer, x, y, voltage), drawn as a map of square
# tiles: the worst drop in each tile, from blue (none) to red (the scale's
# top), with tiles that hold no node black and the notch grey. The picture
# has no text; the record gives the scale.


def colour(share):
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 200)), (0.6, (80, 200, 80)), (0.8, (240, 220, 40)),
             (1.0, (220, 40, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Map of a rail's static drop.")
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the rail, in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: its drop is the voltage itself")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--notch", nargs=2, type=float, default=(0.0, 0.0), metavar=("WIDTH", "HEIGHT"),
                        help="north-east notch, drawn grey")
    parser.add_argument("--tile", type=float, default=1.0, help="tile size in um")
    parser.add_argument("--scale-pct", type=float, default=2.0, help="drop in percent of supply at the top colour")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width = int(arguments.die[0] / arguments.tile) + 1
    height = int(arguments.die[1] / arguments.tile) + 1
    worst = [[None] * width for _ in range(height)]
    peak = 0.0
    count = 0
    with open(arguments.voltages) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = voltage if arguments.ground else arguments.supply - voltage
            percent = 100.0 * drop / arguments.supply
            column = int(float(row["X location"]) / arguments.tile)
            line = height - 1 - int(float(row["Y location"]) / arguments.tile)
            if 0 <= column < width and 0 <= line < height:
                if worst[line][column] is None or percent > worst[line][column]:
                    worst[line][column] = percent
                peak = max(peak, percent)
                count += 1
    if count == 0:
        sys.exit(f"picture_ir: {arguments.voltages} holds no voltages")
    pixels = [[(0, 0, 0) if value is None else colour(value / arguments.scale_pct) for value in row] for row in worst]
    notch_x = int((arguments.die[0] - arguments.notch[0]) / arguments.tile)
    notch_lines = int(arguments.notch[1] / arguments.tile)
    for line in range(min(notch_lines, height)):
        for column in range(notch_x, width):
            pixels[line][column] = (110, 110, 110)
    write_png(arguments.out, width, height, pixels)
    print(f"picture_ir: {count} nodes, worst drop {peak:.3f}% of {arguments.supply} V, "
          f"scale 0 to {arguments.scale_pct}%, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
