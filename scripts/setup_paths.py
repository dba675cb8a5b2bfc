#!/usr/bin/env python3
# ============================================================================
# setup_paths.py  Every failing setup path of one clock, from the SDF
# ============================================================================

import argparse
import collections
import re
import sys

import hold_check


def unit(name, depth):
    instance = name.rpartition("/")[0]
    parts = re.sub(r"\[\d+\]", "[]", instance).split(".")
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description="Setup paths of one clock in a routed nextpnr SDF")
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("--clock", default="core_clk", help="clock net name, launch and capture")
    parser.add_argument("--period", type=float, default=8333.0, help="clock period in ps")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels of a unit name")
    parser.add_argument("--paths", type=int, default=5, help="worst paths to print in full")
    args = parser.parse_args()

    try:
        design = hold_check.read_sdf(args.sdf)
    except hold_check.SdfError as error:
        print(f"setup_paths: FAIL, {error}")
        return 2
    clocks = hold_check.Clocks(design)
    pin_name = design.pin_name

    clock_ports = collections.defaultdict(set)
    for data, clock in design.checks:
        instance, _, port = pin_name[clock].rpartition("/")
        clock_ports[design.cell_type.get(instance)].add(port)

    # Net and cell arcs at their max delay
    graph = collections.defaultdict(list)
    for source, loads in design.fanout.items():
        graph[source] = [(load, high) for load, low, high in loads]

    def on_clock(pin):
        wire = design.driver.get(pin)
        return wire is not None and clocks.name(wire[0]) == args.clock

    arrival = {}
    for instance, source, target, low, high in design.iopaths:
        kind = design.cell_type.get(instance)
        source_pin = design.pin(f"{instance}/{source}")
        target_pin = design.pin(f"{instance}/{target}")
        if source in clock_ports.get(kind, ()):
            if on_clock(source_pin):
                if high > arrival.get(target_pin, (-1.0, None))[0]:
                    arrival[target_pin] = (high, None)
        elif hold_check.data_arc(kind, source):
            graph[source_pin].append((target_pin, high))
    if not arrival:
        print(f"setup_paths: FAIL, no register launches on {args.clock}")
        return 2

    # Longest arrival in topological order of the pins reached
    reached = set(arrival)
    frontier = list(arrival)
    while frontier:
        pin = frontier.pop()
        for load, _ in graph.get(pin, ()):
            if load not in reached:
                reached.add(load)
                frontier.append(load)
    indegree = dict.fromkeys(reached, 0)
    for pin in reached:
        for load, _ in graph.get(pin, ()):
            indegree[load] += 1
    ready = [pin for pin in reached if indegree[pin] == 0]
    done = 0
    while ready:
        pin = ready.pop()
        done += 1
        value = arrival.get(pin)
        for load, delay in graph.get(pin, ()):
            if value is not None and value[0] + delay > arrival.get(load, (-1.0, None))[0]:
                arrival[load] = (value[0] + delay, pin)
            indegree[load] -= 1
            if indegree[load] == 0:
                ready.append(load)
    if done != len(reached):
        print("setup_paths: FAIL, combinational loop")
        return 2

    # Endpoints captured by the same clock
    failing = []
    checked = 0
    for (data, clock) in design.checks:
        if data not in arrival or not on_clock(clock):
            continue
        checked += 1
        # The capture register's setup time counts against the period, as in
        # nextpnr's report (up to 287 ps on an LSR input of this device)
        slack = args.period - arrival[data][0] - design.setups.get((data, clock), 0.0)
        if slack < 0:
            failing.append((slack, data))
    failing.sort()

    def start_of(pin):
        while arrival[pin][1] is not None:
            pin = arrival[pin][1]
        return pin

    groups = collections.defaultdict(lambda: [0, 0.0])
    for slack, data in failing:
        key = (unit(pin_name[start_of(data)], args.depth), unit(pin_name[data], args.depth))
        groups[key][0] += 1
        groups[key][1] = min(groups[key][1], slack)

    print(f"setup_paths: {args.clock} at {args.period:.0f} ps, {checked} endpoints, {len(failing)} failing")
    print(f"{'endpoints':>9}  {'worst ps':>8}  start unit -> end unit")
    for (start, end), (count, worst) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"{count:9d}  {worst:8.0f}  {start} -> {end}")

    for slack, data in failing[:args.paths]:
        print(f"\npath, slack {slack:.0f} ps")
        steps = []
        pin = data
        while pin is not None:
            steps.append(pin)
            pin = arrival[pin][1]
        for pin in reversed(steps):
            print(f"  {arrival[pin][0]:8.0f}  {pin_name[pin]}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
