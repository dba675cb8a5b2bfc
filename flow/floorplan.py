# ============================================================================
# floorplan.py  Port regions beside their link banks, nextpnr script
# ============================================================================

import re

# Each port's receive and transmit logic is held in a rectangle that starts
# at its own pins, DEPTH columns into the fabric and MARGIN rows beyond the
# first and last pin. Cells of the core and control clocks stay free, because
# they meet the router and the registers.
DEPTH  = 20
MARGIN = 6

# ============================================================================
# Pin rows of every port and direction
# ============================================================================

pins = {}
for name, cell in ctx.cells:
    found = re.match(r"link_(rx|tx)_(data|clk)\[(\d+)\]\$tr_io$", name)
    if cell.type != "TRELLIS_IO" or not found:
        continue
    direction, kind, index = found.group(1), found.group(2), int(found.group(3))

    # Both receive clock pins of a side sit on the PCLK pairs of row 44 and
    # drive only the edge clock, so the lanes alone set the receive rows
    if direction == "rx" and kind == "clk":
        continue
    port = index // 3 if kind == "data" else index
    site = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
    pins.setdefault((port, direction), []).append((int(site.group(1)), int(site.group(2))))

if len(pins) != 8:
    raise RuntimeError("floorplan: found pins of %d port directions, expected 8" % len(pins))

regions = {}
for (port, direction), sites in sorted(pins.items()):
    column = sites[0][0]
    rows = [y for x, y in sites]
    if any(x != column for x, y in sites):
        raise RuntimeError("floorplan: port %d %s pins on both edges" % (port, direction))
    x0, x1 = (1, DEPTH) if column == 0 else (column - DEPTH, column - 1)
    y0, y1 = max(min(rows) - MARGIN, 1), min(max(rows) + MARGIN, 94)
    name = "port%d_%s" % (port, direction)
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    regions[(port, direction)] = name
    print("floorplan: %-9s x %3d..%-3d y %3d..%-3d" % (name, x0, x1, y0, y1))

# ============================================================================
# Cells of each region
# ============================================================================

# Cells go by the block they belong to, because the name of a merged cell
# keeps its block's prefix, and flops must also run on that block's clock.
# The two buffers and every crossing stay free, so that an EBR and its read
# register can sit between the port and the core.
# The clock_bad synchronizer and its third register feed the transmit
# link's training decision, and each port's transmit reset drives the resets
# of its gearing cells at the pins, so both go with the transmit logic.
RECEIVE  = ("receiver.", "receive_link.")
TRANSMIT = ("transmitter.", "transmit_link.", "clock_bad_sync.", "clock_bad_tx")

counts = {}
for name, cell in ctx.cells:
    found = re.match(r"port\[(\d)\]\.link\.(.*)$", name)
    reset = re.match(r"port_reset\[(\d)\]\.tx_reset\.", name)
    if reset:
        port, rest = int(reset.group(1)), "transmitter.reset"
    elif found:
        port, rest = int(found.group(1)), found.group(2)
    else:
        continue
    if rest.startswith(RECEIVE):
        direction = "rx"
    elif rest.startswith(TRANSMIT):
        direction = "tx"
    else:
        continue
    if cell.type == "TRELLIS_FF":
        net = cell.ports["CLK"].net
        clock = str(net.name) if net is not None else ""
        if direction == "rx" and not clock.endswith("port[%d].link.rx_clk" % port):
            continue
        if direction == "tx" and not re.search(r"tx_clk(\[\d\])?$", clock):
            continue
    elif cell.type != "TRELLIS_COMB":
        continue
    ctx.constrainCellToRegion(name, regions[(port, direction)])
    key = (port, direction, cell.type)
    counts[key] = counts.get(key, 0) + 1

for port in range(4):
    for direction in ("rx", "tx"):
        flops = counts.get((port, direction, "TRELLIS_FF"), 0)
        comb = counts.get((port, direction, "TRELLIS_COMB"), 0)
        if flops == 0:
            raise RuntimeError("floorplan: no flops found for port %d %s" % (port, direction))
        print("floorplan: port%d_%s %5d flops %5d combinational cells" % (port, direction, flops, comb))
