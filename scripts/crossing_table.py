#!/usr/bin/env python3
# ============================================================================
# crossing_table.py  Routed crossing table of Pins and Clocks from a run
# ============================================================================
#
# Rewrites the table of section 4.2 of doc/pins_and_clocks.rst from the
# output of scripts/crossing_delays.py (build/crossings/routed.txt). Only the
# table is written; the paragraph above it, which names the run and seed,
# stays as it is. The output must end in the script's PASS or FAIL line and
# every row of its result table must parse.
import argparse
import re
import sys

SECTION = "4.2 Routed delays"
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d{3})\s+(\d+\.\d{3})\s+(-?\d+\.\d{3})\s+(met|over)$")
RULE = "================  ================  =========  ==========  =========="


def fail(message):
    sys.exit(f"crossing_table: {message}")


def read_results(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not re.match(r"^crossing_delays: (PASS|FAIL)", lines[-1]):
        fail(f"{path} does not end in the PASS or FAIL line of crossing_delays.py")

    rows, inside = [], False
    for number, line in enumerate(lines, 1):
        if line.startswith("launch clock"):
            inside = True
            continue
        if inside:
            if not line.strip():
                break
            match = ROW.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed result row: {line}")
            source, destination, endpoints, _resets, worst, bound, _slack, _result = match.groups()
            rows.append((source, destination, int(endpoints), worst, bound))
    if not rows:
        fail(f"{path} holds no result row")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the routed crossing table of Pins and Clocks")
    parser.add_argument("results", help="output of scripts/crossing_delays.py")
    parser.add_argument("--doc", required=True, help="doc/pins_and_clocks.rst")
    args = parser.parse_args()

    rows = read_results(args.results)
    lines = open(args.doc).read().splitlines()
    try:
        start = lines.index(SECTION)
    except ValueError:
        fail(f"{args.doc} has no section '{SECTION}'")
    rules = [index for index in range(start, len(lines)) if lines[index] == RULE]
    if len(rules) < 3:
        fail(f"{args.doc} has no routed table after '{SECTION}'")
    first, _, last = rules[:3]

    table = [RULE, f"{'From':<16}  {'To':<16}  {'Endpoints':>9}  {'Worst (ns)':>10}  {'Bound (ns)':>10}", RULE]
    for source, destination, endpoints, worst, bound in rows:
        table.append(f"{source:<16}  {destination:<16}  {endpoints:>9}  {worst:>10}  {bound:>10}")
    table.append(RULE)

    lines[first:last + 1] = table
    with open(args.doc, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"crossing_table: {len(rows)} crossing pairs written to {args.doc}")


if __name__ == "__main__":
    main()
