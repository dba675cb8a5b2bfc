#!/usr/bin/env python3
# ============================================================================
# congestion_png.py  Routing congestion PNG from a router2 heatmap
# ============================================================================
#
# Reads the congestion-by-coordinate CSV that nextpnr writes with
# --router router2 --router2-heatmap PREFIX (one row per column X, one value
# per row Y, the congestion count of that tile as nextpnr sums it) and draws
# each tile as a square, black for none and from dark red to yellow for the
# most.
import argparse
import csv
import sys

from placement_png import write_png


def main():
    parser = argparse.ArgumentParser(description="Draw a router2 congestion heatmap")
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    args = parser.parse_args()

    columns = []
    with open(args.csv) as source:
        for number, row in enumerate(csv.reader(source), 1):
            try:
                columns.append([int(value) for value in row if value != ""])
            except ValueError:
                sys.exit("congestion_png: unparsed line %d of %s" % (number, args.csv))
    if not columns or not any(columns):
        sys.exit("congestion_png: no tiles in %s" % args.csv)

    width = len(columns)
    height = max(len(column) for column in columns)
    peak = max(max(column) for column in columns if column)
    if peak == 0:
        sys.exit("congestion_png: no congested tile in %s" % args.csv)

    pixels = []
    for y in range(height):
        row = []
        for x in range(width):
            value = columns[x][y] if y < len(columns[x]) else 0
            if value == 0:
                colour = (0, 0, 0)
            else:
                level = min(value / peak, 1.0)
                colour = (128 + int(127 * min(2 * level, 1.0)), int(255 * max(2 * level - 1, 0.0)), 0)
            row.extend(colour * args.scale)
        for _ in range(args.scale):
            pixels.append(row)
    write_png(args.png, width * args.scale, height * args.scale, pixels)
    print("congestion_png: %d x %d tiles, peak count %d in a tile, %d in all"
          % (width, height, peak, sum(map(sum, columns))))


if __name__ == "__main__":
    main()
