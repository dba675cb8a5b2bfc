#!/usr/bin/env python3
# ============================================================================
# wire_use.py  Routing wire use per tile and unit
# ============================================================================
#
# Counts the inter-tile routing wires (H00, H01, H02, H06 and their vertical
# twins) that each net of a routed nextpnr JSON holds, in the tile that names
# each wire. Clock, global and pin wires are not counted. The picture is black
# for no wire and dark red to yellow for the most, and the tables rank units
# and buses by their wires in the busiest tenth of the tiles.
import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from placement_png import write_png  # noqa: E402

SPAN = re.compile(r"[HV]0[0126]")
NAME = re.compile(r'^ {8}"((?:[^"\\]|\\.)*)": \{\s*$')
ROUTING = re.compile(r'^ {12}"ROUTING": "((?:[^"\\]|\\.)*)",?\s*$')
INDEX = re.compile(r"\[\d+\]$")


def unit_of(name, depth):
    name = name.replace("$glbnet$", "")
    if name.startswith("$PACKER_"):
        return "constants"
    scope = re.split(r"\.(?![^\[]*\])", name)[:-1]
    return ".".join(scope[:depth]) or "(top level)"


def read_nets(path):
    nets, name, in_nets, last = [], None, False, ""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            last = line if line.strip() else last
            if not in_nets:
                in_nets = line.startswith('      "netnames": {')
                continue
            match = NAME.match(line)
            if match:
                name = json.loads('"%s"' % match.group(1))
                continue
            if '"ROUTING"' not in line:
                continue
            match = ROUTING.match(line)
            if not match or name is None:
                sys.exit("wire_use: unparsed ROUTING line %d of %s" % (number, path))
            fields = json.loads('"%s"' % match.group(1)).split(";")
            tiles = []
            for wire in fields[0::3]:
                if not wire.strip():
                    continue
                if wire.count("/") < 2:
                    sys.exit("wire_use: unparsed wire %r at line %d of %s" % (wire, number, path))
                x, y, local = wire.split("/", 2)
                if SPAN.match(local):
                    tiles.append((int(x[1:]), int(y[1:])))
            nets.append((name, tiles))
    if last.rstrip() != "}":
        sys.exit("wire_use: %s is truncated" % path)
    if not in_nets or not nets:
        sys.exit("wire_use: no routed nets in %s" % path)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Routing wire use of a routed nextpnr JSON")
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--depth", type=int, default=2, help="name levels that make a unit")
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    args = parser.parse_args()

    nets = read_nets(args.routed)
    per_tile = collections.Counter(tile for _, tiles in nets for tile in tiles)
    total = sum(per_tile.values())
    if total == 0:
        sys.exit("wire_use: no routing wire in %s" % args.routed)

    # Busiest tenth of the tiles that hold a wire
    ranked = sorted(per_tile.values(), reverse=True)
    threshold = ranked[math.ceil(len(ranked) / 10) - 1]
    busy = {tile for tile, count in per_tile.items() if count >= threshold}

    units = collections.defaultdict(lambda: [0, 0])
    buses = collections.defaultdict(lambda: [0, 0])
    for name, tiles in nets:
        in_busy = sum(tile in busy for tile in tiles)
        for table, key in ((units, unit_of(name, args.depth)), (buses, INDEX.sub("[*]", name))):
            table[key][0] += len(tiles)
            table[key][1] += in_busy
    busy_total = sum(entry[1] for entry in units.values())

    # Picture
    width = max(x for x, _ in per_tile) + 1
    height = max(y for _, y in per_tile) + 1
    peak = ranked[0]
    pixels = []
    for y in range(height):
        row = []
        for x in range(width):
            level = per_tile.get((x, y), 0) / peak
            colour = (0, 0, 0) if level == 0 else \
                (128 + int(127 * min(2 * level, 1.0)), int(255 * max(2 * level - 1, 0.0)), 0)
            row.extend(colour * args.scale)
        for _ in range(args.scale):
            pixels.append(row)
    write_png(args.png, width * args.scale, height * args.scale, pixels)

    print("wire_use: %d routing wires in %d tiles, peak %d in a tile; the busiest %d tiles"
          " (%d or more each) hold %d" % (total, len(per_tile), peak, len(busy), threshold, busy_total))
    for title, table in (("unit", units), ("net or bus", buses)):
        print()
        print("%-64s %9s %7s %9s %7s" % (title, "wires", "share", "in busy", "share"))
        for key, (wires, in_busy) in sorted(table.items(), key=lambda item: -item[1][1])[:args.rows]:
            print("%-64s %9d %6.1f%% %9d %6.1f%%" % (key[:64], wires, 100 * wires / total,
                                                     in_busy, 100 * in_busy / busy_total))


if __name__ == "__main__":
    main()
