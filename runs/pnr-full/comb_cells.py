#!/usr/bin/env python3
# ============================================================================
# comb_cells.py  Logic cells per unit and mode of a placed design
# ============================================================================
#
# Counts the TRELLIS_COMB cells of a nextpnr JSON by unit and by MODE (LOGIC,
# CCU2 for carry chains, DPRAM and RAMW_BLOCK for distributed RAM). Carry
# cells that nextpnr adds to feed a chain in or out carry no hierarchy and
# are listed as their own unit.
import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description="Logic cells per unit and mode")
parser.add_argument("placed", help="JSON written by nextpnr --write")
parser.add_argument("--depth", type=int, default=2, help="name levels that make a unit")
parser.add_argument("--rows", type=int, default=20)
args = parser.parse_args()

with open(args.placed) as handle:
    design = json.load(handle)
if "top" not in design.get("modules", {}):
    sys.exit(f"comb_cells: {args.placed} has no module 'top'")
cells = design["modules"]["top"]["cells"]

MODES = ("LOGIC", "CCU2", "DPRAM", "RAMW_BLOCK")
units = collections.defaultdict(collections.Counter)
for name, cell in cells.items():
    if cell["type"] != "TRELLIS_COMB":
        continue
    mode = cell["parameters"].get("MODE", "LOGIC")
    if mode not in MODES:
        sys.exit(f"comb_cells: cell {name} has unknown MODE {mode}")
    if name.startswith("$nextpnr_CCU2C"):
        unit = "nextpnr carry feed cells"
    else:
        scope = re.split(r"\.(?![^\[]*\])", name)[:-1]
        unit = re.sub(r"\[\d+\]", "[*]", ".".join(scope[:args.depth])) or "(top level)"
    units[unit][mode] += 1

total = collections.Counter()
for counts in units.values():
    total.update(counts)
if not total:
    sys.exit(f"comb_cells: no TRELLIS_COMB cell in {args.placed}")

print(f"{'unit':<40} {'cells':>7} " + " ".join(f"{mode:>10}" for mode in MODES))
for unit, counts in sorted(units.items(), key=lambda item: -sum(item[1].values()))[:args.rows]:
    print(f"{unit:<40} {sum(counts.values()):>7} " + " ".join(f"{counts[mode]:>10}" for mode in MODES))
print(f"{'total':<40} {sum(total.values()):>7} " + " ".join(f"{total[mode]:>10}" for mode in MODES))
