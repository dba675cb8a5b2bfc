#!/usr/bin/env python3
# ============================================================================
# feed_cells.py  Carry feed cells of a packed design by kind
# ============================================================================
#
# Counts the CCU2C that nextpnr adds at the ends of carry chains, from a JSON
# that nextpnr writes after packing or placement. A feed-in starts a chain
# from a constant or a signal, and a feed-out brings a chain's last carry to
# logic, where its output can have readers or none.
import argparse
import collections
import json
import sys

parser = argparse.ArgumentParser(description="Carry feed cells by kind")
parser.add_argument("packed", help="JSON written by nextpnr --write")
args = parser.parse_args()

try:
    with open(args.packed) as handle:
        design = json.load(handle)
    module = design["modules"]["top"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"feed_cells: cannot read module top of {args.packed}: {error}")

constant = {}
for name, net in module["netnames"].items():
    if name in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
        for bit in net["bits"]:
            constant[bit] = name

readers = collections.Counter()
for cell in module["cells"].values():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) != "output":
            readers.update(bit for bit in bits if isinstance(bit, int))

kinds = collections.Counter()
for name, cell in module["cells"].items():
    if not (name.startswith("$nextpnr_CCU2C") and name.endswith("$CCU2_COMB0")):
        continue
    connections = cell["connections"]
    if connections["A"] and not connections["FCI"]:
        source = constant.get(connections["A"][0])
        kinds["feed-in from " + ("constant 0" if source == "$PACKER_GND_NET" else
                                 "constant 1" if source == "$PACKER_VCC_NET" else "a signal")] += 1
    elif connections["FCI"]:
        read = connections["F"] and readers[connections["F"][0]] > 0
        kinds["feed-out, " + ("read" if read else "not read")] += 1
    else:
        sys.exit(f"feed_cells: {name} is neither a feed-in nor a feed-out")

if not kinds:
    sys.exit(f"feed_cells: no feed cell in {args.packed}")
for kind, count in sorted(kinds.items()):
    print(f"{kind:<28} {count:>6}")
print(f"{'CCU2C in all':<28} {sum(kinds.values()):>6}")
