#!/usr/bin/env python3
"""Prints the checks of a sign-off run, one line a check and one a selected item, from its report.json.

Usage: scripts/report_items.py REPORT.json RUN COMMIT > checks.txt

Items are printed for the checks whose items carry figures worth keeping in a run record (timing, layout, decks,
logic and the mutants); the others show their status alone.
"""

import json
import sys

DETAIL = {"mutants", "size", "equiv", "crossings", "frozen", "slack", "electrical", "placement", "routing",
          "antenna", "power", "ir", "drc", "lvs", "goals", "record", "rebuilt"}


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    path, run, commit = sys.argv[1:]
    report = json.load(open(path))
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise SystemExit(f"{path}: no checks")
    print(f"# Sign-off checks of run {run} (commit {commit}), one line per item, from its report.json")
    print(f"# configuration {report.get('name')}, verdict {report.get('verdict')}")
    for name, check in checks.items():
        print(f"{check.get('status', '?').upper():5} {name}")
        if name in DETAIL:
            for item in check.get("items", []):
                print(f"      {item.get('status', '?')} {item.get('name', '')}: {item.get('text', '')}")


if __name__ == "__main__":
    main()
