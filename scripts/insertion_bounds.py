#!/usr/bin/env python3
"""Bounds on clock insertion for the drop-in: each clock's mean arrival at all its registers within a tolerance of
the release it replaces, at every corner, from sign-off's figures; and, from the insertion table of
scripts/clock_insertion.tcl, the mean of each kind of gated register within a bound of the ungated ones at fast.

Usage: insertion_bounds.py REPORT.json TABLE.txt --reference CLOCK=SLOW,TYP,FAST ... [--tolerance-ps 50]
                           [--gated-bound-ps 50]
"""
import argparse
import json
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("table")
parser.add_argument("--reference", action="append", required=True)
parser.add_argument("--tolerance-ps", type=float, default=50.0)
parser.add_argument("--gated-bound-ps", type=float, default=50.0)
arguments = parser.parse_args()

figures = json.load(open(arguments.report))["figures"]
failures = []
print("%-9s %-16s %9s %9s %8s" % ("clock", "corner", "release", "this", "ps"))
for item in arguments.reference:
    clock, values = item.split("=")
    values = [float(value) for value in values.split(",")]
    if len(values) != 3:
        sys.exit("reference %s needs three corners" % item)
    for corner, reference in zip(CORNERS, values):
        key = "clock_arrival_%s_func_%s_ns" % (clock, corner)
        if key not in figures:
            sys.exit("%s: no figure %s" % (arguments.report, key))
        value = figures[key]["value"] if isinstance(figures[key], dict) else figures[key]
        difference = (value - reference) * 1000.0
        print("%-9s %-16s %9.3f %9.3f %+8.1f" % (clock, corner, reference, value, difference))
        if abs(difference) > arguments.tolerance_ps:
            failures.append("%s at %s: %+.1f ps from %.3f ns" % (clock, corner, difference, reference))

rows = {}
for line in open(arguments.table):
    match = re.match(r"^(\w+_clk)\s+(port|all|ungated|gated RTL|gated inferred)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$",
                     line.strip())
    if match:
        clock, kind, count, slow, typical, fast, spread = match.groups()
        rows[(clock, kind)] = (int(count), None if fast == "-" else float(fast))
if not rows:
    sys.exit("%s: no insertion rows" % arguments.table)
print()
print("%-9s %-15s %9s %9s %8s" % ("clock", "registers", "fast", "ungated", "ps"))
for (clock, kind), (count, fast) in sorted(rows.items()):
    if not kind.startswith("gated") or count == 0:
        continue
    ungated = rows.get((clock, "ungated"))
    if ungated is None or ungated[1] is None:
        sys.exit("%s: no ungated row for %s" % (arguments.table, clock))
    difference = (fast - ungated[1]) * 1000.0
    print("%-9s %-15s %9.3f %9.3f %+8.1f" % (clock, kind, fast, ungated[1], difference))
    if abs(difference) > arguments.gated_bound_ps:
        failures.append("%s %s at fast: %+.1f ps from the ungated registers" % (clock, kind, difference))

for failure in failures:
    print("FAIL " + failure)
if failures:
    print("insertion bounds FAIL")
    sys.exit(1)
print("insertion bounds pass: every clock within %.0f ps of the release at every corner, gated registers within"
      " %.0f ps of the ungated at fast" % (arguments.tolerance_ps, arguments.gated_bound_ps))
