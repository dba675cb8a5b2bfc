#!/usr/bin/env python3
# ============================================================================
# crossing_delays.py  Routed delay of every clock crossing
# ============================================================================

import argparse
import collections
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_constraints as tables
from hold_check import Clocks, SdfError, data_arc, read_sdf

# Reset inputs are bounded like data and counted apart, because the SDF
# does not say whether a flip-flop's LSR is synchronous
RESET_PINS = {"LSR"}


# ============================================================================
# Inputs
# ============================================================================

def read_tables(path):
    """Clock of every SDF clock name, and the bound and rows of every
    crossing pair of the crossing table."""
    if not os.path.isfile(path):
        raise SdfError(f"{path}: missing")
    found = tables.simple_tables(open(path).read().splitlines())
    clock_rows = tables.find_table(found, tables.CLOCK_HEADER, "clock")
    net_rows = tables.find_table(found, tables.NET_HEADER, "clock net")
    crossing_rows = tables.find_table(found, tables.CROSSING_HEADER, "crossing")
    if tables.errors:
        raise SdfError(f"{path}: " + "; ".join(tables.errors))

    names, prefixes = {}, []
    for _number, (clock, _mhz, _source, constraint, report, _drives) in clock_rows:
        names[clock] = clock
        for net in (report, constraint.split(" ")[-1]):
            if net != "none":
                names[net] = clock
    for number, (clock, nets) in net_rows:
        if clock not in names:
            raise SdfError(f"{path}:{number}: clock {clock} of the net table is not in the clock table")
        for net in nets.split(", "):
            if net.endswith("*"):
                prefixes.append((net[:-1], clock))
            else:
                names[net] = clock

    pairs = {}
    for number, (source, destination, signals, _sync, limit) in crossing_rows:
        try:
            bound = float(limit)
        except ValueError:
            raise SdfError(f"{path}:{number}: bound '{limit}' is not a number")
        for one_source in source.split(", "):
            for one_destination in destination.split(", "):
                for clock in (one_source, one_destination):
                    if clock not in names:
                        raise SdfError(f"{path}:{number}: clock {clock} of the crossing table "
                                       f"is not in the clock table")
                key = (one_source, one_destination)
                entry = pairs.setdefault(key, [bound, []])
                entry[0] = min(entry[0], bound)
                entry[1].append(signals)

    def clock_of(name):
        if name in names:
            return names[name]
        for prefix, clock in prefixes:
            if name.startswith(prefix):
                return clock
        return None

    return clock_of, pairs


def setup_of_pins(design):
    """Largest setup time of every data pin, over its clocks, from the max column."""
    setup = {}
    for (data, _), value in design.setups.items():
        setup[data] = max(value, setup.get(data, value))
    return setup


# ============================================================================
# Latest arrival from each launch clock
# ============================================================================

def analyse(design, clocks, setup):
    pin_name = design.pin_name

    clock_ports = collections.defaultdict(set)
    for _data, clock in design.checks:
        instance, _, port = pin_name[clock].rpartition("/")
        clock_ports[design.cell_type.get(instance)].add(port)

    graph = collections.defaultdict(list)
    for source, loads in design.fanout.items():
        graph[source] = [(load, high) for load, _low, high in loads]

    # Launch at the flip-flop's output with its clock-to-out. Clock insertion
    # delay is left out, because the two clocks of a crossing are unrelated.
    arrival = {}
    for instance, source, target, _low, high in design.iopaths:
        kind = design.cell_type.get(instance)
        source_pin = design.pin(f"{instance}/{source}")
        target_pin = design.pin(f"{instance}/{target}")
        if source in clock_ports.get(kind, ()):
            wire = design.driver.get(source_pin)
            if wire is not None:
                labels = arrival.setdefault(target_pin, {})
                leaf = wire[0]
                if high > labels.get(leaf, (-1.0, None))[0]:
                    labels[leaf] = (high, None)
        elif data_arc(kind, source):
            graph[source_pin].append((target_pin, high))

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
        labels = arrival.get(pin)
        for load, delay in graph.get(pin, ()):
            if labels:
                target = arrival.setdefault(load, {})
                for leaf, (value, _) in labels.items():
                    if value + delay > target.get(leaf, (-1.0, None))[0]:
                        target[leaf] = (value + delay, pin)
            indegree[load] -= 1
            if indegree[load] == 0:
                ready.append(load)
    if done != len(reached):
        stuck = sorted(pin_name[pin] for pin, count in indegree.items() if count > 0)
        raise SdfError(f"combinational loop through {len(stuck)} pins, first '{stuck[0]}'")

    # Every register input whose launch clock differs from its own
    result = collections.defaultdict(lambda: [0, 0, -1.0, None])
    for data, clock in design.checks:
        labels = arrival.get(data)
        wire = design.driver.get(clock)
        if not labels or wire is None:
            continue
        capture = wire[0]
        port = pin_name[data].rpartition("/")[2]
        for leaf, (value, _) in labels.items():
            if clocks.name(leaf) == clocks.name(capture):
                continue
            entry = result[(leaf, capture)]
            total = value + setup.get(data, 0.0)
            entry[0] += 1
            entry[1] += port in RESET_PINS
            if total > entry[2]:
                entry[2], entry[3] = total, data
    return result, arrival


def trace(arrival, leaf, pin):
    pins = []
    while pin is not None:
        pins.append(pin)
        pin = arrival[pin][leaf][1]
    return pins[::-1]


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Worst routed delay of every crossing against its bound")
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("--doc", required=True, help="document with the clock, clock net and crossing tables")
    args = parser.parse_args()

    start = time.time()
    try:
        clock_of, pairs = read_tables(args.doc)
        design = read_sdf(args.sdf)
        setup = setup_of_pins(design)
        clocks = Clocks(design)
        result, arrival = analyse(design, clocks, setup)
    except (SdfError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        print("crossing_delays: FAIL, the inputs could not be read")
        return 2
    print(f"crossing_delays: {args.sdf}, {design.lines} lines, {len(design.checks)} register inputs, "
          f"{len(pairs)} crossing pairs in {args.doc}, read in {time.time() - start:.1f} s")
    print("delay: launch clock-to-out, routing and logic at the SDF max column, and the capture setup time, "
          "without clock insertion delay")

    failures = []
    found = collections.defaultdict(lambda: [0, 0, -1.0, None, None])
    for (leaf, capture), (count, resets, delay, pin) in result.items():
        names = [clocks.name(leaf), clocks.name(capture)]
        launch_clock, capture_clock = clock_of(names[0]), clock_of(names[1])
        for name, clock in zip(names, (launch_clock, capture_clock)):
            if clock is None:
                failures.append(f"clock {name} of the SDF is not in the clock or clock net table")
        if launch_clock is None or capture_clock is None or launch_clock == capture_clock:
            continue
        entry = found[(launch_clock, capture_clock)]
        entry[0] += count
        entry[1] += resets
        if delay > entry[2]:
            entry[2:] = [delay, pin, leaf]

    print()
    print(f"{'launch clock':<16} {'capture clock':<16} {'endpoints':>9} {'resets':>6} {'worst (ns)':>10} "
          f"{'bound (ns)':>10} {'slack (ns)':>10}  result")
    for key in sorted(set(pairs) | set(found)):
        count, resets, delay, _pin, _leaf = found.get(key, [0, 0, -1.0, None, None])
        if key not in pairs:
            failures.append(f"crossing {key[0]} -> {key[1]} ({count} endpoints, {delay / 1000:.3f} ns) "
                            f"is not in the crossing table")
            continue
        bound = pairs[key][0]
        if count == 0:
            print(f"{key[0]:<16} {key[1]:<16} {0:>9} {0:>6} {'none':>10} {bound:>10.3f} {'':>10}  missing")
            failures.append(f"crossing {key[0]} -> {key[1]} of the table has no path in the SDF")
            continue
        worst = delay / 1000
        state = "met" if worst <= bound else "over"
        print(f"{key[0]:<16} {key[1]:<16} {count:>9} {resets:>6} {worst:>10.3f} {bound:>10.3f} "
              f"{bound - worst:>10.3f}  {state}")
        if worst > bound:
            failures.append(f"crossing {key[0]} -> {key[1]} routed in {worst:.3f} ns, bound {bound:.3f} ns")

    print()
    print("Worst path of each crossing:")
    for key in sorted(found):
        count, _resets, _delay, pin, leaf = found[key]
        if not count:
            continue
        pins = trace(arrival, leaf, pin)
        print(f"  {key[0]} -> {key[1]}: {design.pin_name[pins[0]]} -> {design.pin_name[pins[-1]]}, "
              f"{len(pins) - 1} arcs, setup {setup.get(pin, 0.0):.0f} ps")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"crossing_delays: FAIL, {len(failures)} failed")
        return 1
    print(f"crossing_delays: PASS, {len(pairs)} crossing pairs within their bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
