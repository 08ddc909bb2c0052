#!/usr/bin/env python3
"""Writes the before-and-after table of two releases as a reStructuredText list table.

Usage: scripts/release_compare.py BEFORE_NAME BEFORE_REPORT.json BEFORE.def BEFORE_HOLD.txt \
                                  AFTER_NAME AFTER_REPORT.json AFTER.def AFTER_HOLD.txt

Each report is a whole sign-off run's report.json; each DEF is that run's layout; each hold file is the output of
scripts/hold_buffers.tcl on it. A figure that a file lacks stops the script.
"""

import json
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CLOCKS = ["core_clk", "rx_clk", "axi_clk"]


def figures(path):
    report = json.load(open(path))
    values = {}
    for name, value in report["figures"].items():
        values[name] = value["value"] if isinstance(value, dict) else value
    return values


def layout(path):
    counts = {"cells": 0, "flops": 0, "gates_rtl": 0, "gates_inferred": 0, "spares": 0}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if not match:
            continue
        name, cell = match.groups()
        if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        counts["cells"] += 1
        if re.match(r"sg13g2_s?dfrbpq?_\d", cell):
            counts["flops"] += 1
        if cell == "sg13g2_slgcp_1":
            counts["gates_inferred" if "clockgate" in name else "gates_rtl"] += 1
        if name.startswith("spare_"):
            counts["spares"] += 1
    if not counts["cells"]:
        sys.exit("%s: no components" % path)
    return counts


def hold(path):
    for line in open(path):
        match = re.match(r"PASS (\d+) hold buffers .*?, (\d+) um2 of (\d+) um2 .*?: ([\d.]+) %", line)
        if match:
            return match.groups()
    sys.exit("%s: no passing hold buffer line" % path)


def main():
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    names = [sys.argv[1], sys.argv[5]]
    values = [figures(sys.argv[2]), figures(sys.argv[6])]
    cells = [layout(sys.argv[3]), layout(sys.argv[7])]
    holds = [hold(sys.argv[4]), hold(sys.argv[8])]
    rows = []

    def figure(label, key, unit, digits):
        if key not in values[0] or key not in values[1]:
            sys.exit("figure %s missing" % key)
        a, b = values[0][key], values[1][key]
        rows.append((label, "%.*f %s" % (digits, a, unit), "%.*f %s" % (digits, b, unit), "%+.*f" % (digits, b - a)))

    for group in ["power", "clock_power", "sequential_power", "combinational_power", "macro_power", "leakage_power"]:
        figure(group.replace("_", " ") + " (workload, typical)", group + "_mw", "mW", 3)
    for key, label in [("cells", "standard cells placed (fill, decap and diodes aside)"), ("flops", "flip-flops"),
                       ("gates_rtl", "clock gates of the RTL"), ("gates_inferred", "clock gates of synthesis"),
                       ("spares", "spare cells")]:
        a, b = cells[0][key], cells[1][key]
        rows.append((label, "%d" % a, "%d" % b, "%+d" % (b - a)))
    figure("standard-cell area", "cell_area_um2", "um2", 0)
    figure("synthesized cells, buffers and ties aside", "logic_cells", "", 0)
    rows.append(("hold buffers", "%s, %s um2, %s %%" % (holds[0][0], holds[0][1], holds[0][3]),
                 "%s, %s um2, %s %%" % (holds[1][0], holds[1][1], holds[1][3]),
                 "%+.2f points" % (float(holds[1][3]) - float(holds[0][3]))))
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            figure("setup, %s, %s" % (mode, corner), "setup_slack_%s_%s_ns" % (mode, corner), "ns", 3)
            figure("hold, %s, %s" % (mode, corner), "hold_slack_%s_%s_ns" % (mode, corner), "ns", 3)
    for clock in CLOCKS:
        for corner in CORNERS:
            figure("insertion, %s, %s" % (clock, corner), "clock_arrival_%s_func_%s_ns" % (clock, corner), "ns", 3)
    figure("static IR drop, worst rail", "ir_drop_pct", "%", 3)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [("item", names[0], names[1], "change")] + rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell.strip())


main()
