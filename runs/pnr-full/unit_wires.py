#!/usr/bin/env python3
# ============================================================================
# unit_wires.py  Source-to-sink distance between units of a placed design
# ============================================================================

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description="Summed source-to-sink distance between units")
parser.add_argument("routed", help="JSON written by nextpnr --write")
parser.add_argument("--top", type=int, default=40, help="unit pairs to print")
args = parser.parse_args()

with open(args.routed) as handle:
    design = json.load(handle)
if "top" not in design.get("modules", {}):
    sys.exit(f"unit_wires: {args.routed} has no module 'top'")
module = design["modules"]["top"]


# Unit names
# Node core units keep their index, store parts and top-level blocks lose it,
# so that the five writers of a store add up.
def unit(cell):
    parts = cell.split(".")
    if parts[0] == "core" and len(parts) > 2:
        if parts[1] == "stores":
            return "stores." + re.sub(r"\[\d+\]", "[]", parts[2])
        return "core." + parts[1]
    return re.sub(r"\[\d+\]", "[]", ".".join(parts[:2]))


def instance(cell):
    parts = cell.split(".")
    if parts[0] == "core" and len(parts) > 2:
        return ".".join(parts[:3]) if parts[1] == "stores" else ".".join(parts[:2])
    return ".".join(parts[:2])


# Placed drivers and sinks
driver = {}
sinks = collections.defaultdict(list)
unplaced = 0
for name, cell in module["cells"].items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    found = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not found:
        unplaced += 1
        continue
    site = (int(found.group(1)), int(found.group(2)))
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if directions.get(port) == "output" and cell["type"] != "DCCA":
                driver[bit] = (name, site)
            elif directions.get(port) == "input":
                sinks[bit].append((name, site))
if not driver:
    sys.exit(f"unit_wires: no placed cell in {args.routed}")

# Global and constant nets, and the global buffers' outputs above
skip = set()
for name, net in module["netnames"].items():
    if name.startswith("$glbnet$") or name.startswith("$PACKER_"):
        skip.update(bit for bit in net["bits"] if isinstance(bit, int))

# Sums between different instances
length = collections.Counter()
count = collections.Counter()
for bit, cells in sinks.items():
    if bit in skip or bit not in driver:
        continue
    source, (x0, y0) = driver[bit]
    for sink, (x1, y1) in cells:
        if instance(sink) == instance(source):
            continue
        key = (unit(source), unit(sink))
        length[key] += abs(x1 - x0) + abs(y1 - y0)
        count[key] += 1

print(f"unit_wires: {sum(length.values())} tiles between units, {unplaced} cells without a site")
print(f"{'tiles':>8} {'sinks':>6}  source -> sink")
for (source, sink), tiles in length.most_common(args.top):
    print(f"{tiles:8d} {count[(source, sink)]:6d}  {source} -> {sink}")
