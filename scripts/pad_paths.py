#!/usr/bin/env python3
# ============================================================================
# pad_paths.py  Routed particle-bus pad paths against the bus budget
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_constraints as tables
from hold_check import Clocks, SdfError, data_arc, read_sdf

INBOUND = [f"pb_data[{index}]" for index in range(36)] + ["pb_write", "pb_read", "pb_first"]
OUTBOUND = [f"pb_data[{index}]" for index in range(36)] + ["pb_valid", "pb_done", "pb_abort"]
REFERENCE = "pb_clk"

REGISTERS = {"TRELLIS_FF", "IOLOGIC", "SIOLOGIC"}
IO_REGISTERS = {"IOLOGIC", "SIOLOGIC"}
CONTROL_PORTS = {"CLK", "LSR", "CE", "ECLK"}
CONSTANTS = {"$PACKER_GND", "$PACKER_VCC"}
PAD_INPUTS = ("I", "T", "IOLDO", "IOLTO")
MAX = 1


# ============================================================================
# Inputs
# ============================================================================

def read_budget(path):
    """Maxima of t_in, t_out and t_fwd in ns from the figure table."""
    if not os.path.isfile(path):
        raise SdfError(f"{path}: missing")
    found = tables.simple_tables(open(path).read().splitlines())
    rows = tables.find_table(found, tables.BUDGET_HEADER, "bus budget")
    figures = {}
    for number, (figure, _low, high, _source) in rows:
        symbol = re.search(r"\((t_\w+)\)$", figure)
        if symbol and symbol.group(1) in ("t_in", "t_out", "t_fwd"):
            figures[symbol.group(1)] = tables.number(high, f"{path}:{number}")
    if tables.errors:
        raise SdfError(f"{path}: " + "; ".join(tables.errors))
    for name in ("t_in", "t_out", "t_fwd"):
        if figures.get(name) is None:
            raise SdfError(f"{path}: budget figure {name} missing or without a maximum")
    return figures


def read_pads(path):
    """TRELLIS_IO instance of every top-level port bit of a routed JSON, and
    the placed site of every pad and I/O logic cell."""
    try:
        routed = json.load(open(path))
    except OSError as error:
        raise SdfError(f"{path}: {error.strerror}")
    except ValueError as error:
        raise SdfError(f"{path}: not a JSON netlist ({error})")
    tops = [module for module in routed.get("modules", {}).values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise SdfError(f"{path}: expected one top module, found {len(tops)}")
    top = tops[0]

    port_of = {}
    for name, port in top.get("ports", {}).items():
        bits = port.get("bits", [])
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                port_of[bit] = name if len(bits) == 1 else f"{name}[{index}]"

    pads = {}
    sites = {}
    for instance, cell in top.get("cells", {}).items():
        if cell.get("type") in IO_REGISTERS | {"TRELLIS_IO"}:
            sites[instance] = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if cell.get("type") != "TRELLIS_IO":
            continue
        bits = cell.get("connections", {}).get("B", [])
        port = port_of.get(bits[0]) if len(bits) == 1 else None
        if port is None:
            continue
        if port in pads:
            raise SdfError(f"{path}: port {port} has two pad cells, {pads[port]} and {instance}")
        pads[port] = instance
    return pads, sites


def own_logic(sites, pad, register):
    """True when a register is the I/O logic of the pad's own site, as
    X13/Y0/SIOLOGICB is that of X13/Y0/PIOB."""
    pad_site = re.fullmatch(r"(X\d+/Y\d+)/PIO([A-D])", sites.get(pad) or "")
    logic_site = re.fullmatch(r"(X\d+/Y\d+)/S?IOLOGIC([A-D])", sites.get(register) or "")
    return bool(pad_site and logic_site and pad_site.groups() == logic_site.groups())


# ============================================================================
# Paths
# ============================================================================

class Paths:
    def __init__(self, design):
        self.design = design
        self.clocks = Clocks(design)
        self.arcs_into = collections.defaultdict(list)     # (instance, port) -> [(from port, max)]
        self.arcs_from = collections.defaultdict(list)     # (instance, port) -> [(to port, max)]
        for instance, source, target, _low, high in design.iopaths:
            self.arcs_into[(instance, target)].append((source, high))
            self.arcs_from[(instance, source)].append((target, high))

    def split(self, pin):
        instance, _, port = self.design.pin_name[pin].rpartition("/")
        return instance, port, self.design.cell_type.get(instance)

    def clock_of(self, instance):
        """Name and arrival in ps of the clock at a register's CLK pin."""
        pin = self.design.pin_id.get(f"{instance}/CLK")
        wire = self.design.driver.get(pin) if pin is not None else None
        if wire is None:
            raise SdfError(f"register {instance} has no driven clock pin")
        arrival = self.clocks.chain(wire[0])[-1][1][MAX] + wire[2]
        return self.clocks.name(wire[0]), arrival

    def capture(self, pad):
        """Register inputs reached from a pad's input buffer, with the
        worst arrival, the cells passed and the setup time of each."""
        design = self.design
        start = design.pin_id.get(f"{pad}/O")
        if start is None or start not in design.fanout:
            return []
        found = []
        stack = [(start, 0.0, 0, (start,))]
        while stack:
            pin, arrival, cells, trail = stack.pop()
            for load, _low, high in design.fanout.get(pin, ()):
                if load in trail:
                    raise SdfError(f"combinational loop at '{design.pin_name[load]}'")
                instance, port, kind = self.split(load)
                total = arrival + high
                if kind in REGISTERS:
                    if port in CONTROL_PORTS:
                        raise SdfError(f"pad {pad} reaches the {port} pin of register {instance}")
                    clock = design.pin_id.get(f"{instance}/CLK")
                    setup = design.setups.get((load, clock), 0.0)
                    found.append((instance, kind, total, setup, cells))
                    continue
                if kind == "TRELLIS_IO":
                    raise SdfError(f"pad {pad} reaches pad {instance} without a register")
                for target, delay in self.arcs_from.get((instance, port), ()):
                    if not data_arc(kind, port):
                        continue
                    out = design.pin_id.get(f"{instance}/{target}")
                    if out is not None:
                        stack.append((out, total + delay, cells + 1, trail + (out,)))
        return found

    def launch(self, pad, constants=None):
        """Registers that drive a pad's output or enable, with the worst
        arrival at the pad from the register's clock source. Pad inputs
        reached from a constant are added to constants."""
        design = self.design
        found = []
        for port in PAD_INPUTS:
            pin = design.pin_id.get(f"{pad}/{port}")
            if pin is None or pin not in design.driver:
                continue
            stack = [(pin, 0.0, 0, (pin,))]
            while stack:
                load, after, cells, trail = stack.pop()
                source, _low, high = design.driver[load]
                instance, out_port, kind = self.split(source)
                after += high
                if instance in CONSTANTS:
                    if constants is not None:
                        constants.add(port)
                    continue
                if kind in REGISTERS:
                    clock, arrival = self.clock_of(instance)
                    clock_to_out = max((delay for _source, delay in self.arcs_into.get((instance, out_port), ())),
                                       default=0.0)
                    found.append((instance, kind, port, clock, arrival + clock_to_out + after, cells))
                    continue
                if kind == "TRELLIS_IO":
                    raise SdfError(f"pad {pad} is driven from pad {instance}")
                arcs = self.arcs_into.get((instance, out_port), ())
                if not arcs:
                    raise SdfError(f"'{design.pin_name[source]}' drives pad {pad} with no arc into it")
                for source_port, delay in arcs:
                    if not data_arc(kind, source_port):
                        continue
                    into = design.pin_id.get(f"{instance}/{source_port}")
                    if into is None or into not in design.driver:
                        continue
                    if into in trail:
                        raise SdfError(f"combinational loop at '{design.pin_name[into]}'")
                    stack.append((into, after + delay, cells + 1, trail + (into,)))
        return found


# ============================================================================
# Check
# ============================================================================

def check(args):
    started = time.time()
    budget = read_budget(args.budget)
    pads, sites = read_pads(args.routed)
    design = read_sdf(args.sdf)
    paths = Paths(design)
    failures = []

    def pad_of(port):
        instance = pads.get(port)
        if instance is None:
            failures.append(f"pin {port} has no pad cell in {args.routed}")
        elif instance not in design.cell_type:
            failures.append(f"pin {port}: pad {instance} is not in the SDF")
            instance = None
        return instance

    def placed(port, pad, role, instance, clock, wanted):
        if not own_logic(sites, pad, instance):
            failures.append(f"pin {port}: {role} {instance} is not in the pin's I/O logic")
        if clock != wanted:
            failures.append(f"pin {port}: {role} {instance} runs on {clock}, not {wanted}")

    print(f"pad_paths: {args.sdf}, {design.lines} lines, {len(pads)} pads in {args.routed}, "
          f"read in {time.time() - started:.1f} s")

    # Reference path of the forwarded clock
    reference = pad_of(REFERENCE)
    forward = paths.launch(reference) if reference else []
    t_fwd = max((item[4] for item in forward), default=None)
    if reference and t_fwd is None:
        failures.append(f"pin {REFERENCE}: no register drives the pad")
    for instance, _kind, _port, clock, _arrival, _cells in forward:
        placed(REFERENCE, reference, "output register", instance, clock, args.forward_clock)
    out_limit = None
    if t_fwd is not None:
        out_limit = t_fwd + 1000.0 * (budget["t_out"] - budget["t_fwd"])
        print(f"t_fwd routed {t_fwd / 1000:.3f} ns from {', '.join(item[0] for item in forward)}; "
              f"t_out bound {out_limit / 1000:.3f} ns, the routed t_fwd plus t_out max {budget['t_out']:.2f} "
              f"less t_fwd max {budget['t_fwd']:.2f}; t_in bound {budget['t_in']:.2f} ns")

    print()
    print("Inbound, pad to capture register with setup:")
    print(f"{'pin':<14} {'t_in (ns)':>9} {'bound':>6} {'LUTs':>4}  register")
    worst_in = None
    for port in INBOUND:
        pad = pad_of(port)
        if pad is None:
            continue
        reached = paths.capture(pad)
        if not reached:
            failures.append(f"pin {port}: no path from the pad to a register")
            continue
        for instance, kind, arrival, setup, cells in reached:
            clock, _ = paths.clock_of(instance)
            figure = arrival + setup
            worst_in = figure if worst_in is None else max(worst_in, figure)
            print(f"{port:<14} {figure / 1000:>9.3f} {budget['t_in']:>6.2f} {cells:>4}  {kind} {instance} ({clock})")
            placed(port, pad, "capture register", instance, clock, args.capture_clock)
            if figure > 1000.0 * budget["t_in"] + 0.5:
                failures.append(f"pin {port}: t_in {figure / 1000:.3f} ns to {instance}, "
                                f"bound {budget['t_in']:.3f} ns")

    # A pb_data pin needs its enable register, and its data input may be a
    # constant, as for the bits that are always driven low
    print()
    print("Outbound, clock source to pad:")
    print(f"{'pin':<14} {'t_out (ns)':>10} {'bound':>6} {'LUTs':>4}  pad input, register")
    worst_out = None
    for port in OUTBOUND:
        pad = pad_of(port)
        if pad is None:
            continue
        constants = set()
        launched = paths.launch(pad, constants)
        inputs = {pad_input for _instance, _kind, pad_input, _clock, _figure, _cells in launched} | constants
        if not launched:
            failures.append(f"pin {port}: no register drives the pad")
            continue
        if port.startswith("pb_data") and not inputs & {"T", "IOLTO"}:
            failures.append(f"pin {port}: no enable register drives the pad")
        if not inputs & {"I", "IOLDO"}:
            failures.append(f"pin {port}: no register or constant drives the pad's data")
        for instance, kind, pad_input, clock, figure, cells in launched:
            worst_out = figure if worst_out is None else max(worst_out, figure)
            bound = f"{out_limit / 1000:>6.2f}" if out_limit is not None else f"{'-':>6}"
            print(f"{port:<14} {figure / 1000:>10.3f} {bound} {cells:>4}  {pad_input}, {kind} {instance} ({clock})")
            role = "enable register" if pad_input in ("T", "IOLTO") else "output register"
            placed(port, pad, role, instance, clock, args.launch_clock)
            if out_limit is not None and figure > out_limit + 0.5:
                failures.append(f"pin {port}: t_out {figure / 1000:.3f} ns from {instance} at {pad_input}, "
                                f"bound {out_limit / 1000:.3f} ns")
        for pad_input in sorted(constants):
            print(f"{port:<14} {'-':>10} {'-':>6} {'-':>4}  {pad_input}, constant")

    print()
    for message in failures[:40]:
        print(f"FAIL {message}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    summary = (f"worst t_in {worst_in / 1000:.3f} ns" if worst_in is not None else "no t_in") + ", " + \
              (f"worst t_out {worst_out / 1000:.3f} ns" if worst_out is not None else "no t_out")
    if failures:
        plural = "" if len(failures) == 1 else "s"
        print(f"pad_paths: FAIL, {len(failures)} failure{plural}, {summary}")
        return 1
    print(f"pad_paths: PASS, {len(INBOUND)} inbound and {len(OUTBOUND)} outbound pins within their bounds, {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Particle-bus pad paths of a routed seed against the bus budget")
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--budget", required=True, help="document with the bus budget figure table")
    parser.add_argument("--capture-clock", default="bus_clk")
    parser.add_argument("--launch-clock", default="bus_clk")
    parser.add_argument("--forward-clock", default="bus_forward_clk")
    args = parser.parse_args()
    try:
        return check(args)
    except SdfError as error:
        print(f"pad_paths: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
