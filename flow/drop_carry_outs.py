#!/usr/bin/env python3
# ============================================================================
# drop_carry_outs.py  Unconnect carry outputs that nothing reads
# ============================================================================
#
# nextpnr-ecp5 ends every carry chain whose last COUT has a net with a
# feed-out CCU2C, even when the net has no reader, and yosys leaves the last
# COUT of each chain on such a net. The feed-out costs two logic cells. This
# step removes the COUT connection of every CCU2C whose carry output is read
# by no cell and no module port, which changes no function.
import argparse
import json
import sys


def fail(message):
    sys.exit(f"drop_carry_outs: {message}")


def main():
    parser = argparse.ArgumentParser(description="Unconnect unread CCU2C carry outputs of a yosys JSON netlist")
    parser.add_argument("netlist", help="JSON written by yosys")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")

    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"{args.netlist} has no module {args.top}")

    # Readers of every bit
    read = set()
    for port in module.get("ports", {}).values():
        if port.get("direction") in ("output", "inout"):
            read.update(bit for bit in port["bits"] if isinstance(bit, int))
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            if port not in directions:
                fail(f"cell {name} port {port} has no direction")
            if directions[port] != "output":
                read.update(bit for bit in bits if isinstance(bit, int))

    # Nets that a CCU2C drives from its carry output, so that a CIN on one
    # of them continues a chain
    chain_carries = set()
    for cell in module["cells"].values():
        if cell["type"] == "CCU2C":
            carry = cell["connections"].get("COUT", [])
            if len(carry) == 1 and isinstance(carry[0], int):
                chain_carries.add(carry[0])

    chains = dropped = started = 0
    for name, cell in module["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        chains += 1
        connections = cell["connections"]
        for port in ("CIN", "COUT", "S0"):
            if len(connections.get(port, [])) != 1:
                fail(f"cell {name} has no single-bit {port}")

        carry = connections["COUT"]
        if isinstance(carry[0], int) and carry[0] not in read:
            connections["COUT"] = ["x"]
            dropped += 1

        # A chain that flow/carry_map.v starts in its own first half: its
        # LUT4 is 0 with B0, C0 and D0 at 1, so neither the carry out nor
        # S1 depends on CIN, and S0, which would, has no reader. Its CIN is
        # left unconnected, which nextpnr takes as the start of a chain.
        first_half = (int(str(cell["parameters"].get("INIT0", "0")), 2) == 0x000A
                      and cell["parameters"].get("INJECT1_0") == "NO"
                      and all(connections[port] == ["1"] for port in ("B0", "C0", "D0")))
        carry_in = connections["CIN"][0]
        if first_half and carry_in not in chain_carries:
            if isinstance(connections["S0"][0], int) and connections["S0"][0] in read:
                fail(f"cell {name} starts a chain but its S0 is read")
            connections["CIN"] = ["x"]
            started += 1

    if chains == 0:
        fail(f"{args.top} has no CCU2C cell")

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"drop_carry_outs: {dropped} of {chains} CCU2C carry outputs unread and unconnected, "
          f"{started} chain starts without a carry in")


if __name__ == "__main__":
    main()
