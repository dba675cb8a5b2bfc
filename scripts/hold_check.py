#!/usr/bin/env python3
# ============================================================================
# hold_check.py  Hold timing of a routed design from its SDF
# ============================================================================

import argparse
import collections
import heapq
import re
import sys
import time


class SdfError(Exception):
    pass


# ============================================================================
# SDF reader
# ============================================================================

NAME = r"[^\s()\"\\]*(?:\\.[^\s()\"\\]*)+|[^\s()\"\\]+"
VALUE = r"\(([^()]*)\)"
EDGE_PORT = rf"(?:\((posedge|negedge)\s+({NAME})\)|({NAME}))"

INTERCONNECT = re.compile(rf"\s*\(INTERCONNECT\s+({NAME})\s+({NAME})\s+{VALUE}(?:\s+{VALUE})?\s*\)\s*$")
IOPATH = re.compile(rf"\s*\(IOPATH\s+({NAME})\s+({NAME})\s+{VALUE}(?:\s+{VALUE})?\s*\)\s*$")
SETUPHOLD = re.compile(rf"\s*\(SETUPHOLD\s+{EDGE_PORT}\s+{EDGE_PORT}\s+{VALUE}\s+{VALUE}\s*\)\s*$")
ONE_CHECK = re.compile(rf"\s*\((SETUP|HOLD)\s+{EDGE_PORT}\s+{EDGE_PORT}\s+{VALUE}\s*\)\s*$")
OTHER_CHECK = re.compile(rf"\s*\((WIDTH|PERIOD)\s+{EDGE_PORT}\s+{VALUE}\s*\)\s*$")
HEADER = re.compile(r'\s*\((SDFVERSION|DESIGN|DATE|VENDOR|PROGRAM|VERSION|VOLTAGE|PROCESS|TEMPERATURE)'
                    r'(?:\s+("[^"]*"|[^\s()"]+))?\s*\)\s*$')
DIVIDER = re.compile(r"\s*\(DIVIDER\s+([./])\s*\)\s*$")
TIMESCALE = re.compile(r"\s*\(TIMESCALE\s+(1|10|100|1\.0)\s*(ps|ns|us)\s*\)\s*$")
CELLTYPE = re.compile(r'\s*\(CELLTYPE\s+"([^"]*)"\s*\)\s*$')
INSTANCE = re.compile(rf"\s*\(INSTANCE(?:\s+({NAME}))?\s*\)\s*$")
OPEN = re.compile(r"\s*\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)\s*$")
CLOSE = re.compile(r"\s*(\)\s*)+$")
ESCAPE = re.compile(r"\\(.)")

CHILDREN = {
    None: {"DELAYFILE"},
    "DELAYFILE": {"CELL"},
    "CELL": {"DELAY", "TIMINGCHECK"},
    "DELAY": {"ABSOLUTE"},
    "ABSOLUTE": set(),
    "TIMINGCHECK": set(),
}

SCALE = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}


def unescape(text):
    if "\\" not in text:
        return text
    if "\\\\" not in text:
        return text.replace("\\", "")
    return ESCAPE.sub(lambda match: match.group(1), text)


def triple(text, where):
    parts = text.split(":")
    if len(parts) == 1 and parts[0].strip():
        parts = parts * 3
    if len(parts) != 3 or not all(part.strip() for part in parts):
        raise SdfError(f"{where}: delay value '({text})' is not a number or a min:typ:max triple")
    try:
        return [float(part) for part in parts]
    except ValueError:
        raise SdfError(f"{where}: delay value '({text})' is not a number or a min:typ:max triple")


def rise_fall(first, second, scale, where):
    values = [triple(first, where)]
    if second is not None:
        values.append(triple(second, where))
    return (min(value[0] for value in values) * scale, max(value[2] for value in values) * scale)


class Design:
    def __init__(self):
        self.pin_id = {}
        self.pin_name = []
        self.cell_type = {}
        self.driver = {}           # load pin -> (driver pin, min, max)
        self.fanout = collections.defaultdict(list)
        self.iopaths = []          # (instance, from port, to port, min, max)
        self.checks = {}           # (data pin, clock pin) -> (edge, hold in each corner)
        self.setups = {}           # (data pin, clock pin) -> setup time, max corner
        self.interconnects = 0
        self.lines = 0

    def pin(self, name):
        index = self.pin_id.get(name)
        if index is None:
            index = len(self.pin_name)
            self.pin_id[name] = index
            self.pin_name.append(name)
        return index


def split_pin(token, where):
    name = unescape(token)
    instance, slash, port = name.rpartition("/")
    if not slash or not instance or not port:
        raise SdfError(f"{where}: '{name}' is not an instance/port name")
    return name


def read_sdf(path):
    design = Design()
    stack = []
    scale = None
    divider = "/"
    cell_type = instance = None
    closed = False

    try:
        handle = open(path, "r", encoding="ascii", errors="strict")
    except OSError as error:
        raise SdfError(f"{path}: {error.strerror}")

    with handle:
        number = 0
        try:
            for number, line in enumerate(handle, 1):
                where = f"{path}:{number}"
                if closed:
                    if line.strip() and not line.strip().startswith("//"):
                        raise SdfError(f"{where}: text after the end of DELAYFILE")
                    continue
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                top = stack[-1] if stack else None

                if top == "ABSOLUTE":
                    match = INTERCONNECT.match(line)
                    if match:
                        if instance:
                            raise SdfError(f"{where}: INTERCONNECT inside instance '{instance}' is not supported")
                        source = design.pin(split_pin(match.group(1), where))
                        load = design.pin(split_pin(match.group(2), where))
                        low, high = rise_fall(match.group(3), match.group(4), scale, where)
                        if load in design.driver:
                            raise SdfError(f"{where}: second driver for '{design.pin_name[load]}'")
                        design.driver[load] = (source, low, high)
                        design.fanout[source].append((load, low, high))
                        design.interconnects += 1
                        continue
                    match = IOPATH.match(line)
                    if match:
                        if instance is None:
                            raise SdfError(f"{where}: IOPATH outside an instance")
                        for token in (match.group(1), match.group(2)):
                            if token.startswith("("):
                                raise SdfError(f"{where}: conditional or edge IOPATH is not supported")
                        low, high = rise_fall(match.group(3), match.group(4), scale, where)
                        design.iopaths.append((instance, unescape(match.group(1)), unescape(match.group(2)), low, high))
                        continue

                elif top == "TIMINGCHECK":
                    match = SETUPHOLD.match(line)
                    setup_text = hold_text = None
                    if match:
                        kind, groups = "SETUPHOLD", match.groups()
                        setup_text, hold_text = groups[6], groups[7]
                    else:
                        match = ONE_CHECK.match(line)
                        if match:
                            kind, groups = match.group(1), match.groups()[1:]
                            if kind == "SETUP":
                                setup_text = groups[6]
                            else:
                                hold_text = groups[6]
                    if match:
                        if not instance:
                            raise SdfError(f"{where}: timing check outside an instance")
                        _, data_port, data_bare, edge, clock, clock_bare = groups[:6]
                        if edge is None:
                            raise SdfError(f"{where}: {kind} without a clock edge")
                        data, clock = unescape(data_port or data_bare), unescape(clock)
                        key = (design.pin(f"{instance}/{data}"), design.pin(f"{instance}/{clock}"))
                        # The setup time of the max corner, the largest over both data edges
                        if setup_text is not None:
                            setup = triple(setup_text, where)[2] * scale
                            design.setups[key] = max(setup, design.setups.get(key, setup))
                        if kind == "SETUP":
                            continue
                        value = triple(hold_text, where)
                        hold = (value[0] * scale, value[2] * scale)
                        previous = design.checks.get(key)
                        if previous and previous[0] != edge:
                            raise SdfError(f"{where}: '{instance}/{data}' checked on both edges of {clock}")
                        if previous:
                            hold = (max(hold[0], previous[1][0]), max(hold[1], previous[1][1]))
                        design.checks[key] = (edge, hold)
                        continue
                    if OTHER_CHECK.match(line):
                        continue

                elif top == "CELL":
                    match = CELLTYPE.match(line)
                    if match:
                        cell_type = match.group(1)
                        continue
                    match = INSTANCE.match(line)
                    if match:
                        if cell_type is None:
                            raise SdfError(f"{where}: INSTANCE before CELLTYPE")
                        if instance is not None:
                            raise SdfError(f"{where}: second INSTANCE in one CELL")
                        instance = unescape(match.group(1) or "")
                        if instance == "*":
                            raise SdfError(f"{where}: wildcard instance is not supported")
                        if instance:
                            if design.cell_type.get(instance, cell_type) != cell_type:
                                raise SdfError(f"{where}: instance '{instance}' given two cell types")
                            design.cell_type[instance] = cell_type
                        continue

                elif top == "DELAYFILE":
                    match = HEADER.match(line)
                    if match:
                        continue
                    match = DIVIDER.match(line)
                    if match:
                        divider = match.group(1)
                        if divider != "/":
                            raise SdfError(f"{where}: divider '{divider}' is not supported, only '/'")
                        continue
                    match = TIMESCALE.match(line)
                    if match:
                        scale = float(match.group(1)) * SCALE[match.group(2)]
                        continue

                match = OPEN.match(line)
                if match:
                    name = match.group(1)
                    if name not in CHILDREN[top]:
                        raise SdfError(f"{where}: ({name} is not expected inside {top or 'the file'}")
                    if name == "CELL":
                        if scale is None:
                            raise SdfError(f"{where}: CELL before TIMESCALE")
                        cell_type = instance = None
                    if name in ("DELAY", "TIMINGCHECK") and instance is None:
                        raise SdfError(f"{where}: {name} before INSTANCE")
                    stack.append(name)
                    continue

                if CLOSE.match(line):
                    for _ in range(line.count(")")):
                        if not stack:
                            raise SdfError(f"{where}: unbalanced ')'")
                        if stack.pop() == "CELL":
                            if cell_type is None or instance is None:
                                raise SdfError(f"{where}: CELL without CELLTYPE or INSTANCE")
                            cell_type = instance = None
                    if not stack:
                        closed = True
                    continue

                raise SdfError(f"{where}: unparsed construct inside {top or 'the file'}: "
                               f"{text[:100]}{'...' if len(text) > 100 else ''}")
        except UnicodeDecodeError:
            raise SdfError(f"{path}:{number + 1}: not an ASCII text file")

    design.lines = number
    if number == 0:
        raise SdfError(f"{path}: empty file")
    if not closed:
        raise SdfError(f"{path}: ends inside {' > '.join(stack) or 'nothing'}, the file is truncated")
    if design.interconnects == 0:
        raise SdfError(f"{path}: no INTERCONNECT entries, the SDF has no routed nets")
    return design


# ============================================================================
# Clock network
# ============================================================================

# Each corner takes its cell arcs, net arcs and hold values from one SDF
# column, so the two branches of one clock net never mix the columns. The
# third corner follows nextpnr's own hold report (cells at min, nets and hold
# at max).
CORNERS = (
    ("min", 0, 0, 0),              # name, cell column, net column, hold column
    ("max", 1, 1, 1),
    ("nets max", 0, 1, 1),
)


def cell_delays(low, high):
    return tuple((low, high)[corner[1]] for corner in CORNERS)


def net_delays(low, high):
    return tuple((low, high)[corner[2]] for corner in CORNERS)


# Clock buffers are traced through from output to input. Their delay is the
# IOPATH if the SDF has one and zero otherwise, which the report counts.
BUFFER_INPUT = {
    "DCCA": "CLKI",
    "TRELLIS_ECLKBUF": "ECLKI",
    "ECLKSYNCB": "ECLKI",
    "CLKDIVF": "CLKI",
}
CLOCK_CELLS = set(BUFFER_INPUT) | {"EHXPLLL", "DCSC", "ECLKBRIDGECS"}


def data_arc(kind, source):
    """Whether a cell arc from input port source carries data. Clock cells
    carry none, but for a clock buffer's own input: the core reset leaves its
    register through a DCCA onto a global net, and nextpnr times the logic
    that it feeds through the buffer (seed 1 of release run 29). A buffer
    driven by a clock is never reached from a register, so the arc adds no
    path there."""
    return kind not in CLOCK_CELLS or BUFFER_INPUT.get(kind) == source


class Clocks:
    def __init__(self, design):
        self.design = design
        self.cell_arc = {}
        for instance, source, target, low, high in design.iopaths:
            kind = design.cell_type.get(instance)
            if BUFFER_INPUT.get(kind) == source:
                self.cell_arc[(instance, target)] = (low, high)
        self.chains = {}
        self.zero_arcs = set()

    def chain(self, leaf):
        """Nodes from the root group down to a leaf clock driver pin, with
        the delay from the root to each node in every corner."""
        if leaf in self.chains:
            return self.chains[leaf]
        design = self.design
        steps = []
        pin = leaf
        seen = set()
        while True:
            if pin in seen:
                raise SdfError(f"clock network loops at '{design.pin_name[pin]}'")
            seen.add(pin)
            instance, _, port = design.pin_name[pin].rpartition("/")
            kind = design.cell_type.get(instance)
            steps.append((pin, cell_delays(0.0, 0.0)))
            if kind in BUFFER_INPUT:
                low, high = self.cell_arc.get((instance, port), (None, None))
                if low is None:
                    self.zero_arcs.add(f"{kind} {instance}")
                    low = high = 0.0
                steps[-1] = (pin, cell_delays(low, high))
                input_pin = design.pin_id.get(f"{instance}/{BUFFER_INPUT[kind]}")
                wire = design.driver.get(input_pin) if input_pin is not None else None
                if wire is None:
                    root = ("undriven", pin)
                    break
                steps.append((input_pin, net_delays(wire[1], wire[2])))
                pin = wire[0]
                continue
            if kind == "EHXPLLL":
                root = ("pll", instance)
            elif kind == "TRELLIS_IO":
                root = ("pin", instance)
            else:
                root = ("generated", design.pin_name[pin])
            break

        total = (0.0,) * len(CORNERS)
        nodes = [(root, total)]
        for pin, step in reversed(steps):
            total = tuple(value + delay for value, delay in zip(total, step))
            nodes.append((pin, total))
        self.chains[leaf] = nodes
        return nodes

    def root(self, leaf):
        return self.chain(leaf)[0][0]

    def related(self, first, second):
        return self.root(first) == self.root(second) and self.root(first)[0] != "undriven"

    def offsets(self, launch, capture, corner):
        """Launch and capture clock delay below the last node the two
        branches share, so the common part counts once."""
        launch_nodes, capture_nodes = self.chain(launch), self.chain(capture)
        common = 0
        while (common + 1 < len(launch_nodes) and common + 1 < len(capture_nodes)
               and launch_nodes[common + 1][0] == capture_nodes[common + 1][0]):
            common += 1
        return (launch_nodes[-1][1][corner] - launch_nodes[common][1][corner],
                capture_nodes[-1][1][corner] - capture_nodes[common][1][corner])

    def name(self, leaf):
        text = self.design.pin_name[leaf]
        instance, _, port = text.rpartition("/")
        kind = self.design.cell_type.get(instance)
        if kind == "DCCA" and instance.startswith("$gbuf$"):
            return instance[len("$gbuf$"):]
        match = re.match(r"^(.*)\$eclk\d+_\d+\$buffer$", instance)
        if kind == "TRELLIS_ECLKBUF" and match:
            return match.group(1)
        return text

    def root_name(self, leaf):
        kind, what = self.root(leaf)
        return what if isinstance(what, str) else self.design.pin_name[what]


# ============================================================================
# Analysis
# ============================================================================

INPUT = -1


def analyse(design, clocks, uncertainty, path_count):
    pin_name = design.pin_name

    # Clock pins and their leaf drivers
    clock_ports = collections.defaultdict(set)
    for data, clock in design.checks:
        instance, _, port = pin_name[clock].rpartition("/")
        clock_ports[design.cell_type.get(instance)].add(port)

    # Net arcs in every corner
    count = len(CORNERS)
    graph = collections.defaultdict(list)
    for source, loads in design.fanout.items():
        graph[source] = [(load, net_delays(low, high)) for load, low, high in loads]

    # Launch points and combinational arcs
    launch = {}                      # output pin -> {leaf: ([arrival per corner], clock pin)}
    unclocked_launch = 0
    for instance, source, target, low, high in design.iopaths:
        kind = design.cell_type.get(instance)
        source_pin = design.pin(f"{instance}/{source}")
        target_pin = design.pin(f"{instance}/{target}")
        if source in clock_ports.get(kind, ()):
            wire = design.driver.get(source_pin)
            if wire is None:
                unclocked_launch += 1
                continue
            entry = launch.setdefault(target_pin, {}).setdefault(wire[0], [[float("inf")] * count, source_pin])
            for corner, (pin_delay, out_delay) in enumerate(zip(net_delays(wire[1], wire[2]),
                                                                cell_delays(low, high))):
                entry[0][corner] = min(entry[0][corner], pin_delay + out_delay)
        elif data_arc(kind, source):
            graph[source_pin].append((target_pin, cell_delays(low, high)))

    # Pad inputs reach registers without a launching clock
    starts = {pin: {leaf: value[0] for leaf, value in labels.items()} for pin, labels in launch.items()}
    for instance, kind in design.cell_type.items():
        if kind == "TRELLIS_IO":
            pin = design.pin_id.get(f"{instance}/O")
            if pin is not None and pin in graph:
                starts.setdefault(pin, {})[INPUT] = [0.0] * count

    # Topological order of the pins that a start point reaches
    reached = set(starts)
    frontier = list(starts)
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

    # Least arrival per launch clock and corner, with the pin it came from
    arrival = {pin: {leaf: list(value) + [None] * count for leaf, value in labels.items()}
               for pin, labels in starts.items()}
    corners = range(count)
    ready = [pin for pin in reached if indegree[pin] == 0]
    done = 0
    while ready:
        pin = ready.pop()
        done += 1
        labels = arrival.get(pin)
        for load, delay in graph.get(pin, ()):
            if labels:
                target = arrival.setdefault(load, {})
                for leaf, value in labels.items():
                    best = target.get(leaf)
                    if best is None:
                        target[leaf] = [value[corner] + delay[corner] for corner in corners] + [pin] * count
                        continue
                    for corner in corners:
                        candidate = value[corner] + delay[corner]
                        if candidate < best[corner]:
                            best[corner] = candidate
                            best[count + corner] = pin
            indegree[load] -= 1
            if indegree[load] == 0:
                ready.append(load)
    if done != len(reached):
        stuck = sorted(pin_name[pin] for pin, count in indegree.items() if count > 0)
        raise SdfError(f"combinational loop through {len(stuck)} pins, first '{stuck[0]}'")

    # Hold check at every register input
    checked = collections.defaultdict(lambda: [0, [float("inf")] * count, 0])
    by_type = collections.defaultdict(lambda: [0, [float("inf")] * count, 0])
    crossing = collections.defaultdict(lambda: [0, float("inf")])
    unclocked_inputs = 0
    unclocked_capture = []
    failing_corner = [0] * count
    worst = []
    for (data, clock), (_, hold) in design.checks.items():
        labels = arrival.get(data)
        if not labels:
            continue
        wire = design.driver.get(clock)
        if wire is None:
            unclocked_capture.append(pin_name[data])
            continue
        capture = wire[0]
        for leaf, value in labels.items():
            if leaf == INPUT:
                unclocked_inputs += 1
                continue
            if not clocks.related(leaf, capture):
                entry = crossing[(leaf, capture)]
                entry[0] += 1
                entry[1] = min(entry[1], value[0])
                continue
            entry = checked[(leaf, capture)]
            entry[0] += 1
            kind = by_type[design.cell_type.get(pin_name[data].rpartition("/")[0])]
            kind[0] += 1
            failing = False
            for corner, (_, _, net, hold_column) in enumerate(CORNERS):
                launch_offset, capture_offset = clocks.offsets(leaf, capture, corner)
                required = capture_offset + wire[1 + net] + hold[hold_column] + uncertainty
                slack = launch_offset + value[corner] - required
                entry[1][corner] = min(entry[1][corner], slack)
                kind[1][corner] = min(kind[1][corner], slack)
                if slack < 0:
                    failing = True
                    failing_corner[corner] += 1
                item = (-slack, data, clock, leaf, corner)
                if len(worst) < path_count:
                    heapq.heappush(worst, item)
                elif item > worst[0]:
                    heapq.heapreplace(worst, item)
            entry[2] += failing
            kind[2] += failing

    paths = []
    for negative, data, clock, leaf, corner in sorted(worst, reverse=True):
        steps = []
        pin = data
        while pin is not None:
            value = arrival[pin][leaf]
            steps.append((pin, value[corner]))
            pin = value[count + corner]
        steps.reverse()
        clock_pin = launch[steps[0][0]][leaf][1] if steps[0][0] in launch else None
        paths.append((-negative, data, clock, leaf, corner, clock_pin, steps))

    return {
        "checked": checked,
        "by_type": by_type,
        "failing": failing_corner,
        "crossing": crossing,
        "paths": paths,
        "unclocked_inputs": unclocked_inputs,
        "unclocked_capture": unclocked_capture,
        "unclocked_launch": unclocked_launch,
    }


def gearing(design, clocks):
    """Clock arrival at both clock pins of every IOLOGIC that has both."""
    rows = []
    for instance, kind in sorted(design.cell_type.items()):
        if kind not in ("IOLOGIC", "SIOLOGIC"):
            continue
        arrival = {}
        for port in ("CLK", "ECLK"):
            pin = design.pin_id.get(f"{instance}/{port}")
            wire = design.driver.get(pin) if pin is not None else None
            if wire:
                nodes = clocks.chain(wire[0])
                arrival[port] = (nodes[-1][1][0] + wire[1], wire[0])
        if len(arrival) == 2:
            rows.append((instance, arrival["CLK"], arrival["ECLK"]))
    return rows


# ============================================================================
# Report
# ============================================================================

def report(path, design, clocks, result, args, seconds):
    name = clocks.name
    print(f"hold_check: {path}, {design.lines} lines, {len(design.cell_type)} cells, "
          f"{design.interconnects} net arcs, {len(design.checks)} register inputs, read in {seconds:.1f} s")
    print("delay model: corners min (every value from the SDF min column), max (max column) and nets max "
          "(cells at min, nets and hold at max), clock branches compared below the last shared clock node, "
          "edges of related clocks taken as coincident, "
          + (f"{args.uncertainty:.0f} ps clock uncertainty" if args.uncertainty else "no clock uncertainty"))
    if clocks.zero_arcs:
        kinds = collections.Counter(item.split()[0] for item in clocks.zero_arcs)
        print("clock buffers without an IOPATH, taken as zero delay: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    print()
    print("Checked paths, worst slack in ps per corner:")
    corners = "".join(f"{corner[0]:>9}" for corner in CORNERS)
    print(f"{'capture clock':<36} {'launch clock':<36} {'endpoints':>9}{corners} {'violations':>10}")
    per_clock = collections.defaultdict(lambda: [0, [float("inf")] * len(CORNERS), 0])
    for (leaf, capture), (count, slack, failing) in sorted(result["checked"].items(),
                                                           key=lambda item: (name(item[0][1]), name(item[0][0]))):
        values = "".join(f"{value:>9.0f}" for value in slack)
        print(f"{name(capture):<36} {name(leaf):<36} {count:>9}{values} {failing:>10}")
        total = per_clock[capture]
        total[0] += count
        total[1] = [min(pair) for pair in zip(total[1], slack)]
        total[2] += failing

    print()
    print("Per capture clock:")
    print(f"{'clock':<36} {'root':<36} {'endpoints':>9}{corners} {'violations':>10}")
    for capture, (count, slack, failing) in sorted(per_clock.items(), key=lambda item: name(item[0])):
        values = "".join(f"{value:>9.0f}" for value in slack)
        print(f"{name(capture):<36} {clocks.root_name(capture):<36} {count:>9}{values} {failing:>10}")

    print()
    print("Per capture cell type:")
    print(f"{'cell type':<73} {'endpoints':>9}{corners} {'violations':>10}")
    for kind, (count, slack, failing) in sorted(result["by_type"].items(), key=lambda item: str(item[0])):
        values = "".join(f"{value:>9.0f}" for value in slack)
        print(f"{str(kind):<73} {count:>9}{values} {failing:>10}")

    if result["crossing"]:
        print()
        print("Asynchronous crossings, synchronized by design and not checked for hold:")
        print(f"{'launch clock':<36} {'capture clock':<36} {'endpoints':>9} {'least arrival (ps)':>18}")
        for (leaf, capture), (count, least) in sorted(result["crossing"].items(),
                                                      key=lambda item: (name(item[0][0]), name(item[0][1]))):
            print(f"{name(leaf):<36} {name(capture):<36} {count:>9} {least:>18.0f}")

    rows = gearing(design, clocks)
    if rows:
        print()
        print("IOLOGIC gearing, not checked because the SDF has no ECLK-to-SCLK check. "
              "Clock arrival from the SDF in ps:")
        print(f"{'IOLOGIC':<40} {'SCLK':<24} {'ECLK':<32} {'SCLK':>6} {'ECLK':>6}")
        for instance, sclk, eclk in rows:
            print(f"{instance:<40} {name(sclk[1]):<24} {name(eclk[1]):<32} {sclk[0]:>6.0f} {eclk[0]:>6.0f}")

    print()
    print(f"register inputs reached only from pads, not checked: {result['unclocked_inputs']}")
    if result["unclocked_launch"]:
        print(f"clock-to-out arcs with an undriven clock pin, not launched: {result['unclocked_launch']}")
    for pin in result["unclocked_capture"][:10]:
        print(f"FAIL register input without a driven clock pin: {pin}")

    for index, (slack, data, clock, leaf, corner, clock_pin, steps) in enumerate(result["paths"], 1):
        capture_leaf = design.driver[clock][0]
        launch_offset, capture_offset = clocks.offsets(leaf, capture_leaf, corner)
        _, _, net, hold_column = CORNERS[corner]
        capture_wire = design.driver[clock][1 + net]
        hold = design.checks[(data, clock)][1][hold_column]
        print()
        print(f"Path {index}: slack {slack:.0f} ps, corner {CORNERS[corner][0]}, "
              f"{name(leaf)} -> {name(capture_leaf)}")
        print(f"  {'incr':>7} {'total':>7}  point")
        print(f"  {launch_offset:>7.0f} {launch_offset:>7.0f}  launch clock {name(leaf)} below the shared clock node")
        previous = 0.0
        for position, (pin, value) in enumerate(steps):
            if position == 0 and clock_pin is not None:
                wire = design.driver[clock_pin][1 + net]
                print(f"  {wire:>7.0f} {launch_offset + wire:>7.0f}  {design.pin_name[clock_pin]} (clock pin)")
                print(f"  {value - wire:>7.0f} {launch_offset + value:>7.0f}  {design.pin_name[pin]} (clock to out)")
            else:
                print(f"  {value - previous:>7.0f} {launch_offset + value:>7.0f}  {design.pin_name[pin]}")
            previous = value
        arrival = launch_offset + previous
        print(f"  data arrival {arrival:.0f} ps, required {capture_offset:.0f} (capture clock) + "
              f"{capture_wire:.0f} ({design.pin_name[clock]}) + {hold:.0f} (hold)"
              + (f" + {args.uncertainty:.0f} (uncertainty)" if args.uncertainty else "")
              + f" = {arrival - slack:.0f} ps")

    print("violations per corner: " + ", ".join(
        f"{corner[0]} {count}" for corner, count in zip(CORNERS, result["failing"])))

    checked = result["checked"].values()
    violations = sum(entry[2] for entry in checked)
    endpoints = sum(entry[0] for entry in checked)
    worst = min((min(entry[1]) for entry in checked), default=None)
    print()
    if endpoints == 0:
        print("hold_check: FAIL, no register-to-register path was checked")
        return 2
    if result["unclocked_capture"]:
        print(f"hold_check: FAIL, {len(result['unclocked_capture'])} register inputs have no driven clock pin")
        return 2
    if violations:
        plural = "" if violations == 1 else "s"
        print(f"hold_check: FAIL, {violations} violation{plural}, worst slack {worst:.0f} ps over {endpoints} checks")
        return 1
    print(f"hold_check: PASS, worst slack {worst:.0f} ps over {endpoints} checks")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold check of a routed nextpnr design from its SDF")
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("--paths", type=int, default=10, help="worst paths to print")
    parser.add_argument("--uncertainty", type=float, default=0.0,
                        help="clock uncertainty in ps added to every hold requirement")
    args = parser.parse_args()

    start = time.time()
    try:
        design = read_sdf(args.sdf)
        seconds = time.time() - start
        clocks = Clocks(design)
        result = analyse(design, clocks, args.uncertainty, args.paths)
    except SdfError as error:
        print(f"hold_check: FAIL, {error}")
        return 2
    return report(args.sdf, design, clocks, result, args, seconds)


if __name__ == "__main__":
    sys.exit(main())
