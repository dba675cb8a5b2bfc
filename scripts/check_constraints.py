#!/usr/bin/env python3
# ============================================================================
# check_constraints.py  LPF and nextpnr results against the pin tables
# ============================================================================

import argparse
import json
import os
import re
import sys

IODB_DEFAULT = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

CLOCK_HEADER = ["Clock", "MHz", "Source", "Constraint", "Report", "Drives"]
BANK_HEADER = ["Bank", "Edge", "VCCIO", "Use"]
PIN_HEADER = ["Port", "Site", "Bank", "Standard", "Use"]
CROSSING_HEADER = ["From", "To", "Signals", "Synchronizer", "Bound (ns)"]
NET_HEADER = ["Clock", "Nets"]
BUDGET_HEADER = ["Figure", "Min", "Max", "Source"]
MARGIN_HEADER = ["Path", "Setup margin (ns)", "Hold margin (ns)"]

# Figures of the particle-bus budget, and whether each needs its minimum
BUDGET_FIGURES = {"t_fwd": True, "t_out": True, "t_fl": True, "t_co": True, "t_in": True,
                  "t_jit": False, "t_su": False, "t_h": False}
MARGIN_MIN = 0.5

# VCCIO that each standard needs in its bank; None accepts any bank voltage
STANDARD_VCCIO = {
    "LVCMOS33": {"output": 3.3, "input": 3.3},
    "LVCMOS25": {"output": 2.5, "input": 2.5},
    "LVCMOS18": {"output": 1.8, "input": 1.8},
    "LVCMOS15": {"output": 1.5, "input": 1.5},
    "LVCMOS12": {"output": 1.2, "input": 1.2},
    "LVDS":     {"output": 2.5, "input": None},
}
DIFFERENTIAL = {"LVDS"}
IOBUF_KEYS = {"IO_TYPE", "PULLMODE", "DRIVE", "SLEWRATE", "DIFFRESISTOR",
              "TERMINATION", "HYSTERESIS", "OPENDRAIN", "CLAMP"}

errors = []


def fail(message):
    errors.append(message)


# ============================================================================
# Document tables
# ============================================================================

def simple_tables(lines):
    """Return (first line number, header cells, rows) of every RST simple table."""
    border = re.compile(r"^\s*=+( +=+)+\s*$")
    tables = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])]
        start = index
        sections = [[]]
        index += 1
        while index < len(lines) and len(sections) < 3:
            if border.match(lines[index]):
                sections.append([])
            elif lines[index].strip() == "" and len(sections) < 3:
                fail(f"doc line {index + 1}: blank line inside a table")
            else:
                sections[-1].append((index + 1, lines[index]))
            index += 1
        if len(sections) < 3:
            fail(f"doc line {start + 1}: table is not closed")
            break
        sections.pop()

        def cells(text):
            out = []
            for column, (left, right) in enumerate(spans):
                end = len(text) if column == len(spans) - 1 else spans[column + 1][0]
                out.append(text[left:end].strip())
            return out

        header = []
        for _, text in sections[0]:
            header = cells(text) if not header else [
                (a + " " + b).strip() for a, b in zip(header, cells(text))]
        rows = []
        for number, text in sections[1]:
            row = cells(text)
            if row[0] == "" and rows:
                rows[-1][1] = [(a + " " + b).strip() for a, b in zip(rows[-1][1], row)]
            else:
                rows.append([number, row])
        tables.append((start + 1, header, rows))
    return tables


def find_table(tables, header, name):
    found = [t for t in tables if t[1] == header]
    if len(found) != 1:
        fail(f"doc: expected exactly one {name} table with columns "
             f"{' | '.join(header)}, found {len(found)}")
        return []
    return found[0][2]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
        return None


# ============================================================================
# Top-level ports
# ============================================================================

def top_ports(path, module):
    text = open(path).read()
    match = re.search(r"module\s+" + module + r"\s*#\s*\((.*?)\)\s*\((.*?)\);", text, re.S)
    if not match:
        match = re.search(r"module\s+" + module + r"\s*\((.*?)\);", text, re.S)
        body = match.group(1) if match else None
    else:
        body = match.group(2)
    if body is None:
        fail(f"{path}: module {module} header not found")
        return {}
    declaration = re.compile(
        r"^(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?$")
    ports = {}
    for line in body.splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        found = declaration.match(line)
        if not found:
            fail(f"{path}: port declaration not understood: '{line}'")
            continue
        direction, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# ============================================================================
# LPF
# ============================================================================

def parse_lpf(paths):
    locate = {}
    iobuf = {}
    frequency = {}
    sysconfig = {}
    statement_locate = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
    statement_iobuf = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
    statement_frequency = re.compile(
        r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$')
    statement_sysconfig = re.compile(r'^SYSCONFIG((?:\s+\w+=\w+)+)\s*;$')
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path}: missing")
            continue
        for number_, raw in enumerate(open(path), 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            where = f"{path}:{number_}"
            if m := statement_locate.match(line):
                locate.setdefault(m.group(1), []).append((m.group(2), where))
            elif m := statement_iobuf.match(line):
                settings = dict(item.split("=") for item in m.group(2).split())
                unknown = set(settings) - IOBUF_KEYS
                if unknown:
                    fail(f"{where}: unknown IOBUF setting {sorted(unknown)}")
                iobuf.setdefault(m.group(1), []).append((settings, where))
            elif m := statement_frequency.match(line):
                key = f"{m.group(1)} {m.group(2)}"
                frequency.setdefault(key, []).append((float(m.group(3)), where))
            elif m := statement_sysconfig.match(line):
                for item in m.group(1).split():
                    name, value = item.split("=")
                    sysconfig.setdefault(name, []).append((value, where))
            else:
                fail(f"{where}: unparsed line '{line}'")
    return locate, iobuf, frequency, sysconfig


# ============================================================================
# Checks
# ============================================================================

def check_pins(ports, locate, iobuf, pin_rows, bank_rows, iodb_path):
    if not os.path.isfile(iodb_path):
        fail(f"{iodb_path}: device database missing")
        return
    iodb = json.load(open(iodb_path))
    package = iodb["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}

    vccio = {}
    for number_, (bank, _edge, voltage, _use) in bank_rows:
        value = voltage.split()[0].rstrip("V")
        vccio[bank] = number(value, f"doc line {number_}")

    table = {}
    for number_, (port, site, bank, standard, _use) in pin_rows:
        if port in table:
            fail(f"doc line {number_}: port {port} listed twice")
        table[port] = (site, bank, standard, number_)

    used_sites = {}
    for port, direction in sorted(ports.items()):
        sites = locate.get(port, [])
        buffers = iobuf.get(port, [])
        if len(sites) != 1:
            fail(f"port {port}: {len(sites)} LOCATE statements, expected 1")
            continue
        if len(buffers) != 1 or "IO_TYPE" not in buffers[0][0]:
            fail(f"port {port}: {len(buffers)} IOBUF statements with IO_TYPE, expected 1")
            continue
        site, where = sites[0]
        standard = buffers[0][0]["IO_TYPE"]
        if port not in table:
            fail(f"port {port}: no row in the pin table")
            continue
        doc_site, doc_bank, doc_standard, doc_line = table[port]
        if doc_site != site:
            fail(f"port {port}: site {site} ({where}) but {doc_site} in the pin table")
        if doc_standard != standard:
            fail(f"port {port}: {standard} ({where}) but {doc_standard} in the pin table")
        if site not in package:
            fail(f"port {port}: site {site} is not a {PACKAGE} pin")
            continue
        location = package[site]
        pio = metadata.get((location["row"], location["col"], location["pio"]))
        if pio is None:
            fail(f"port {port}: site {site} has no PIO in the device database")
            continue
        bank = str(pio["bank"])
        if doc_bank != bank:
            fail(f"port {port}: site {site} is in bank {bank}, pin table says {doc_bank}")
        if standard not in STANDARD_VCCIO:
            fail(f"port {port}: I/O standard {standard} not known to this check")
        else:
            need = STANDARD_VCCIO[standard]["input" if direction == "input" else "output"]
            if bank not in vccio:
                fail(f"port {port}: bank {bank} missing from the bank table")
            elif need is not None and vccio[bank] != need:
                fail(f"port {port}: {standard} needs VCCIO {need} V, bank {bank} has {vccio[bank]} V")
        claimed = [site]
        if standard in DIFFERENTIAL:
            partner = {"A": "B", "C": "D"}.get(location["pio"])
            if partner is None:
                fail(f"port {port}: {standard} on {site} is not the true side of a pair")
            else:
                for other, other_location in package.items():
                    if (other_location["row"], other_location["col"], other_location["pio"]) == \
                            (location["row"], location["col"], partner):
                        claimed.append(other)
            if direction != "input" and (location["pio"] != "A" or bank not in "2367"):
                fail(f"port {port}: {standard} output on {site} is not an A pin of a side bank")
        for claimed_site in claimed:
            if claimed_site in used_sites:
                fail(f"port {port}: site {claimed_site} also used by {used_sites[claimed_site]}")
            used_sites[claimed_site] = port

    for name in set(locate) | set(iobuf):
        if name not in ports:
            fail(f"LPF names {name}, which is not a port of the top level")
    for port, (_site, _bank, _standard, doc_line) in table.items():
        if port not in ports:
            fail(f"doc line {doc_line}: {port} is not a port of the top level")


# The flash pins are user I/O after configuration only with the master SPI
# port released
def check_sysconfig(ports, sysconfig):
    if not any(name.startswith("flash_") for name in ports):
        return
    entries = sysconfig.get("MASTER_SPI_PORT", [])
    if len(entries) != 1 or entries[0][0] != "DISABLE":
        found = ", ".join(f"{value} at {where}" for value, where in entries) or "none"
        fail(f"SYSCONFIG MASTER_SPI_PORT must be DISABLE once for the flash pins, found {found}")


def check_frequencies(frequency, clock_rows):
    listed = set()
    for number_, (clock, mhz, _source, constraint, _report, _drives) in clock_rows:
        target = number(mhz, f"doc line {number_}")
        if constraint == "none":
            continue
        if not re.match(r"^(PORT|NET) \S+$", constraint):
            fail(f"doc line {number_}: constraint '{constraint}' is not 'PORT name' or 'NET name'")
            continue
        listed.add(constraint)
        entries = frequency.get(constraint, [])
        if len(entries) != 1:
            fail(f"clock {clock}: {len(entries)} FREQUENCY statements for {constraint}, expected 1")
            continue
        value, where = entries[0]
        if target is not None and abs(value - target) > 1e-3:
            fail(f"clock {clock}: FREQUENCY {value} MHz at {where}, table says {target} MHz")
    for key, entries in frequency.items():
        if key not in listed:
            fail(f"{entries[0][1]}: FREQUENCY {key} is not in the clock table")


def clock_name(text):
    text = re.sub(r"^(posedge|negedge)\s+", "", text)
    return text.replace("$glbnet$", "")


def check_report(path, clock_rows, crossing_rows):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path}: cannot read report ({error})")
        return
    missing = [section for section in ("fmax", "critical_paths", "utilization")
               if section not in report]
    for section in missing:
        fail(f"{path}: section '{section}' missing")
    if missing:
        return

    by_net = {}
    for number_, (clock, mhz, _source, _constraint, net, _drives) in clock_rows:
        if net != "none":
            by_net[net] = (clock, float(mhz))
    reported = {}
    for name, entry in report["fmax"].items():
        net = clock_name(name)
        if net not in by_net:
            fail(f"report: clock {name} is not in the clock table")
            continue
        clock, target = by_net[net]
        reported[net] = True
        if abs(entry["constraint"] - target) > 5e-4 * target:
            fail(f"report: {clock} constrained to {entry['constraint']:.3f} MHz, table says {target}")
        if entry["achieved"] < target:
            fail(f"report: {clock} achieved {entry['achieved']:.2f} MHz, target {target}")
        else:
            print(f"ok   {clock:<16} {entry['achieved']:8.2f} MHz against {target}")
    for net, (clock, _target) in by_net.items():
        if net not in reported:
            fail(f"report: clock {clock} (net {net}) has no fmax entry")

    bound = {}
    for number_, (source, destination, _signals, _sync, limit) in crossing_rows:
        value = number(limit, f"doc line {number_}")
        if value is None:
            continue
        for one_source in source.split(", "):
            for one_destination in destination.split(", "):
                key = (one_source, one_destination)
                bound[key] = min(value, bound.get(key, value))
    clock_of_net = {net: clock for net, (clock, _) in by_net.items()}
    for path_entry in report["critical_paths"]:
        source = clock_name(path_entry["from"])
        destination = clock_name(path_entry["to"])
        if source == destination or "<async>" in (source, destination):
            continue
        delay = sum(step["delay"] for step in path_entry["path"])
        key = (clock_of_net.get(source, source), clock_of_net.get(destination, destination))
        if key not in bound:
            fail(f"report: crossing {key[0]} -> {key[1]} ({delay:.2f} ns) is not in the crossing table")
        elif delay > bound[key]:
            fail(f"report: crossing {key[0]} -> {key[1]} routed in {delay:.2f} ns, bound {bound[key]} ns")
        else:
            print(f"ok   {key[0]} -> {key[1]} {delay:.2f} ns within {bound[key]} ns")


def check_log(path, clock_rows, net_rows):
    if not os.path.isfile(path):
        fail(f"{path}: nextpnr log missing")
        return
    mhz_of = {clock: float(mhz) for _number, (clock, mhz, *_rest) in clock_rows}
    table = {}
    prefixes = []
    for _number, (clock, mhz, _source, constraint, report, _drives) in clock_rows:
        for name in (report, constraint.split(" ")[-1]):
            table[name] = (clock, float(mhz))
    for number_, (clock, nets) in net_rows:
        if clock not in mhz_of:
            fail(f"doc line {number_}: clock {clock} of the net table is not in the clock table")
            continue
        for net in nets.split(", "):
            if net.endswith("*"):
                prefixes.append((net[:-1], (clock, mhz_of[clock])))
            else:
                table[net] = (clock, mhz_of[clock])

    def lookup(net):
        if net in table:
            return table[net]
        for prefix, entry in prefixes:
            if net.startswith(prefix):
                return entry
        return None

    text = open(path).read()
    for m in re.finditer(r"net '([^']+)' does not exist in design, ignoring clock constraint", text):
        fail(f"{path}: FREQUENCY names net {m.group(1)}, which the netlist does not have")
    for m in re.finditer(r"Overriding derived constraint of ([0-9.]+) MHz on net (\S+) with "
                         r"user-specified constraint of ([0-9.]+) MHz", text):
        fail(f"{path}: net {m.group(2)} is {m.group(3)} MHz from its PLL but "
             f"{m.group(1)} MHz in the LPF (nextpnr prints the two the other way round)")
    derived = re.findall(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", text)
    for mhz, net in derived:
        entry = lookup(net)
        if entry is None:
            fail(f"{path}: derived clock {net} at {mhz} MHz is not in the clock or net table")
        elif abs(float(mhz) - entry[1]) > 0.05:
            fail(f"{path}: {net} derived at {mhz} MHz, table says {entry[1]} MHz for {entry[0]}")
    if "Generating derived timing constraints" not in text:
        fail(f"{path}: no derived timing section, the log is not from nextpnr-ecp5")
    for m in re.finditer(r"^ERROR: (.*)$", text, re.M):
        fail(f"{path}: {m.group(1)}")


# ============================================================================
# Particle-bus budget
# ============================================================================

def forward_lead(path):
    """Lead in ns of bus_forward_clk on bus_clk that the PLL builds from the
    top level's FORWARD_LEAD_PS, in steps of an eighth of the 600 MHz VCO
    cycle as clock_gen rounds it."""
    found = re.findall(r"parameter\s+int\s+FORWARD_LEAD_PS\s*=\s*(\d+)", open(path).read())
    if len(found) != 1:
        fail(f"{path}: expected one FORWARD_LEAD_PS parameter, found {len(found)}")
        return None
    steps = (int(found[0]) * 48 + 5000) // 10000
    return steps * 10.0 / 48.0


def check_bus_budget(path, top, clock_rows):
    tables = simple_tables(open(path).read().splitlines())
    figure_rows = find_table(tables, BUDGET_HEADER, "bus budget")
    margin_rows = find_table(tables, MARGIN_HEADER, "bus margin")
    period = None
    for number_, (clock, mhz, *_rest) in clock_rows:
        if clock == "bus_clk":
            value = number(mhz, f"doc line {number_}")
            period = 1000.0 / value if value else None
    if period is None:
        fail("bus budget: bus_clk missing from the clock table")
    lead = forward_lead(top)

    figures = {}
    for number_, (figure, low, high, _source) in figure_rows:
        symbol = re.search(r"\((t_\w+)\)$", figure)
        if not symbol:
            fail(f"{path}:{number_}: budget figure '{figure}' has no symbol")
            continue
        name = symbol.group(1)
        if name not in BUDGET_FIGURES:
            fail(f"{path}:{number_}: budget figure {name} is not known to this check")
            continue
        need_min = BUDGET_FIGURES[name]
        if need_min and not low:
            fail(f"{path}:{number_}: {name} needs its minimum")
            continue
        figures[name] = (number(low, f"{path}:{number_}") if low else None,
                         number(high, f"{path}:{number_}"))
    missing = [name for name in BUDGET_FIGURES if name not in figures]
    for name in missing:
        fail(f"bus budget: figure {name} missing")
    unread = [name for name, (low_value, high_value) in figures.items()
              if high_value is None or (BUDGET_FIGURES[name] and low_value is None)]
    if missing or unread or period is None or lead is None:
        return

    def low(name):
        return figures[name][0]

    def high(name):
        return figures[name][1]

    # The processor's clock edge is pb_clk, bus_forward_clk inverted, which
    # comes the lead ahead of bus_clk inverted. Its word is captured on
    # bus_clk two cycles after the bus_clk edge of the cycle that launched it.
    clock_early = period / 2 - lead + low("t_fwd") + low("t_fl")
    clock_late = period / 2 - lead + high("t_fwd") + high("t_fl")
    arrival_late = clock_late + high("t_co") + high("t_fl") + high("t_in")
    change_early = period + clock_early + low("t_co") + low("t_fl") + low("t_in")
    capture = 2 * period
    jitter = high("t_jit")
    computed = {
        "inbound": (capture - arrival_late - jitter, change_early - capture - jitter),
        "outbound": (clock_early - (high("t_out") + high("t_fl")) - high("t_su") - jitter,
                     period + low("t_out") + low("t_fl") - clock_late - high("t_h") - jitter),
    }
    stated = {row[0]: (number_, row[1:]) for number_, row in margin_rows}
    for path_name, (setup, hold) in computed.items():
        print(f"bus budget {path_name}: setup {setup:.3f} ns, hold {hold:.3f} ns "
              f"at a forwarded clock lead of {lead:.3f} ns")
        if setup < MARGIN_MIN:
            fail(f"bus budget: {path_name} setup margin {setup:.3f} ns, below {MARGIN_MIN} ns")
        if hold < MARGIN_MIN:
            fail(f"bus budget: {path_name} hold margin {hold:.3f} ns, below {MARGIN_MIN} ns")
        if path_name not in stated:
            fail(f"bus budget: no {path_name} row in the margin table")
            continue
        number_, (doc_setup, doc_hold) = stated[path_name]
        for label, doc_value, value in (("setup", doc_setup, setup), ("hold", doc_hold, hold)):
            doc_number = number(doc_value, f"{path}:{number_}")
            if doc_number is not None and abs(doc_number - value) > 0.005:
                fail(f"{path}:{number_}: {path_name} {label} margin {doc_value} ns, "
                     f"the figures and the lead give {value:.3f} ns")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare constraints with the pin and clock tables")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--module", default="gorget_top")
    parser.add_argument("--lpf", action="append", required=True)
    parser.add_argument("--iodb", default=IODB_DEFAULT)
    parser.add_argument("--report", help="nextpnr --report JSON")
    parser.add_argument("--log", action="append", default=[], help="nextpnr log")
    parser.add_argument("--budget", help="document holding the particle-bus timing budget")
    args = parser.parse_args()

    if not os.path.isfile(args.doc):
        fail(f"{args.doc}: missing")
    else:
        tables = simple_tables(open(args.doc).read().splitlines())
        clock_rows = find_table(tables, CLOCK_HEADER, "clock")
        bank_rows = find_table(tables, BANK_HEADER, "bank")
        pin_rows = find_table(tables, PIN_HEADER, "pin")
        crossing_rows = find_table(tables, CROSSING_HEADER, "crossing")
        net_rows = find_table(tables, NET_HEADER, "clock net")
        ports = top_ports(args.top, args.module) if os.path.isfile(args.top) else {}
        if not ports:
            fail(f"{args.top}: no ports found")
        locate, iobuf, frequency, sysconfig = parse_lpf(args.lpf)
        check_pins(ports, locate, iobuf, pin_rows, bank_rows, args.iodb)
        check_sysconfig(ports, sysconfig)
        check_frequencies(frequency, clock_rows)
        for log in args.log:
            check_log(log, clock_rows, net_rows)
        if args.budget:
            if not os.path.isfile(args.budget):
                fail(f"{args.budget}: missing")
            elif os.path.isfile(args.top):
                check_bus_budget(args.budget, args.top, clock_rows)
        if args.report:
            check_report(args.report, clock_rows, crossing_rows)
        print(f"checked {len(ports)} port bits, {len(clock_rows)} clocks, "
              f"{len(crossing_rows)} crossings, {len(args.lpf)} LPF files"
              + (f", report {args.report}" if args.report else ", no report")
              + (f", {len(args.log)} logs" if args.log else "")
              + (f", bus budget {args.budget}" if args.budget else ""))

    for message in errors:
        print(f"FAIL {message}")
    if errors:
        print(f"check_constraints: {len(errors)} errors")
        return 1
    print("check_constraints: no errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
