#!/usr/bin/env python3
"""Before-and-after table of sign-off runs, as reStructuredText, for the run records of the ECO.

Usage: eco/compare.py --run LABEL REPORT.json [--run LABEL REPORT.json ...] [--hold LABEL HOLD_BUFFERS.txt ...]

Each REPORT.json is sign-off's report of a run (its --out folder). A figure that a run did not measure is
printed as 'not run'. --hold adds the own check's hold-buffer share (the file that make check-hold-buffers or
make eco-check-hold-buffers writes).
"""

import argparse
import json
import re

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def figure(report, name, unit="", digits=3):
    value = report["figures"].get(name)
    if value is None:
        return "not run"
    if isinstance(value, (int, float)) and not isinstance(value, bool):
        return f"{value:+.{digits}f}{unit}" if unit == " ns" else f"{value:.{digits}f}{unit}"
    return str(value)


def item_text(report, check, name):
    entry = report["checks"].get(check)
    if not entry:
        return "not run"
    for item in entry.get("items", []):
        if item.get("name") == name:
            match = re.search(r"worst (\S+) ([0-9.]+ \S+)", item.get("text", ""))
            return match.group(2) if match else item.get("text", "")
    return "not run"


def hold_share(path):
    text = open(path).read()
    match = re.search(r"(PASS|FAIL) (\d+) hold buffers .*?: ([0-9.]+) %", text)
    if not match:
        raise SystemExit(f"{path}: no hold-buffer figure")
    return f"{match.group(3)} % ({match.group(2)} buffers)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "REPORT"))
    parser.add_argument("--hold", nargs=2, action="append", default=[], metavar=("LABEL", "FILE"))
    arguments = parser.parse_args()
    labels = [label for label, _ in arguments.run]
    reports = [json.load(open(path)) for _, path in arguments.run]
    holds = dict(arguments.hold)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                rows.append((f"{kind} {mode} {corner}",
                             [figure(r, f"{kind}_slack_{mode}_{corner}_ns", " ns") for r in reports]))
    rows.append(("worst slew, func slow", [item_text(r, "electrical", "slew/func/slow_1p08V_125C") for r in reports]))
    rows.append(("worst load, func slow",
                 [item_text(r, "electrical", "capacitance/func/slow_1p08V_125C") for r in reports]))
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        rows.append((name.replace("_", " "), [figure(r, name, digits=0) for r in reports]))
    for name, text in (("power_mw", "power, mW"), ("ir_drop_pct", "IR drop, %"), ("cell_area_um2", "cell area, um2")):
        rows.append((text, [figure(r, name, digits=3 if name != "cell_area_um2" else 0) for r in reports]))
    rows.append(("hold buffers (own check)", [hold_share(holds[label]) if label in holds else "not run" for label in labels]))
    width = [max(len(row[0]) for row in rows + [("figure", [])])]
    for index, label in enumerate(labels):
        width.append(max([len(label)] + [len(row[1][index]) for row in rows]))
    line = "  ".join("=" * w for w in width)
    print(line)
    print("  ".join(text.ljust(w) for text, w in zip(["figure"] + labels, width)))
    print(line)
    for name, values in rows:
        print("  ".join(text.ljust(w) for text, w in zip([name] + values, width)))
    print(line)


if __name__ == "__main__":
    main()
