#!/usr/bin/env python3
"""Checks every signal pin of the abstract on its planned edge and in the pin table, and every netlist port a pin."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import Unreadable  # noqa: E402
from pin_table import COLUMNS, EDGES, along, edge_shapes, inside, is_supply, read_abstract  # noqa: E402

TOLERANCE_UM = 0.005
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


def planned_edges(paths):
    """Port patterns and pin layers of each edge; a later settings file overrides an earlier one, as in the flow."""
    texts = [(path, open(path).read()) for path in paths]

    def setting(key):
        values = []
        for path, text in texts:
            pattern = r"^\s*set\s+floorplan\(%s\)\s+(\{[^{}]*\}|\S+)\s*$" % re.escape(key)
            values += [(path, value) for value in re.findall(pattern, text, re.M)]
        if not values:
            raise Unreadable(f"no floorplan({key}) in {' '.join(paths)}")
        path, value = values[-1]
        value = value.strip("{}")
        if "$" in value or "[" in value:
            raise Unreadable(f"{path}: floorplan({key}) is computed, which this check does not read")
        return value.split()

    patterns = {edge: setting(f"{edge}_ports") for edge in EDGES}
    horizontal, vertical = setting("pin_layer_horizontal"), setting("pin_layer_vertical")
    if len(horizontal) != 1 or len(vertical) != 1:
        raise Unreadable(f"{path}: a pin layer setting names more than one layer")
    layers = {"west": horizontal[0], "east": horizontal[0], "north": vertical[0], "south": vertical[0]}
    return patterns, layers


def read_table(path):
    outline, rows = None, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "outline":
            if len(words) != 5 or words[2] != "x" or words[4] != "um":
                raise Unreadable(f"{where}: cannot read '{line.strip()}'")
            outline = (float(words[1]), float(words[3]))
        elif tuple(words) == COLUMNS:
            continue
        elif len(words) == len(COLUMNS):
            name = words[0]
            if name in rows:
                raise Unreadable(f"{where}: a second row for {name}")
            rows[name] = {"direction": words[1], "edge": words[2], "layer": words[3],
                          "position": float(words[4]), "width": float(words[5])}
        else:
            raise Unreadable(f"{where}: cannot read '{line.strip()}'")
    if outline is None or not rows:
        raise Unreadable(f"{path}: no outline line or no rows")
    return outline, rows


def netlist_ports(path, module):
    """Port bits of the module, from its header and its port declarations."""
    text = open(path).read()
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(module), text, re.S)
    if not header:
        raise Unreadable(f"{path}: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in names):
        raise Unreadable(f"{path}: the header of {module} is not a plain list of port names")
    body = text[header.end():text.find("endmodule", header.end())]
    declared = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                            body, re.M):
        declared[name] = (kind, high, low)
    ports = {}
    for name in names:
        if name not in declared:
            raise Unreadable(f"{path}: port {name} of {module} is not declared")
        kind, high, low = declared[name]
        if not high:
            ports[name] = DIRECTIONS[kind]
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = DIRECTIONS[kind]
    return ports


def check(arguments):
    failures = []
    macro, size, pins = read_abstract(arguments.lef)
    patterns, layers = planned_edges(arguments.settings)
    outline, table = read_table(arguments.table)
    ports = netlist_ports(arguments.netlist, macro)

    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(outline, size)):
        failures.append(f"the pin table's outline is {outline[0]} x {outline[1]} um, the LEF's SIZE "
                        f"{size[0]} BY {size[1]}")

    signal = {name: pin for name, pin in pins.items() if not is_supply(pin)}
    supplies = sorted(set(pins) - set(signal))
    counts = {edge: 0 for edge in EDGES}
    for name in sorted(signal):
        pin = signal[name]
        planned = [edge for edge in EDGES if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns[edge])]
        if not planned:
            failures.append(f"{name}: no planned edge in {' '.join(arguments.settings)}")
        elif len(planned) > 1:
            failures.append(f"{name}: planned on the {' and '.join(planned)} edges")
        if any(not inside(box, size) for _, box in pin["shapes"]):
            failures.append(f"{name}: a shape outside the SIZE box")
        shapes = edge_shapes(pin, size)
        touched = sorted({edge for _, _, edges in shapes for edge in edges}, key=EDGES.index)
        if not touched:
            failures.append(f"{name}: on no edge of the SIZE box")
            continue
        if len(planned) == 1 and touched != planned:
            failures.append(f"{name}: on the {' and '.join(touched)} edge{'s' if len(touched) > 1 else ''}, "
                            f"planned {planned[0]}")
        if len(shapes) != 1 or len(touched) != 1:
            failures.append(f"{name}: {len(shapes)} shape{'s' if len(shapes) > 1 else ''} on {len(touched)} "
                            f"edge{'s' if len(touched) > 1 else ''}, where a row of the table holds one on one")
            continue
        edge, (layer, box, _) = touched[0], shapes[0]
        counts[edge] += 1
        if layer != layers[edge]:
            failures.append(f"{name}: on {layer}, where the {edge} edge's pins are on {layers[edge]}")
        position, width = along(box, edge)
        row = table.get(name)
        if row is None:
            failures.append(f"{name}: in the LEF, not in the pin table")
            continue
        if row["edge"] != edge:
            failures.append(f"{name}: edge {edge} in the LEF, {row['edge']} in the pin table")
            continue
        difference = row["position"] - position
        if abs(difference) > TOLERANCE_UM:
            failures.append(f"{name}: {difference:+.3f} um along the {edge} edge from the LEF's position "
                            f"({position:.3f} in the LEF, {row['position']:.3f} in the pin table)")
        if abs(row["width"] - width) > TOLERANCE_UM:
            failures.append(f"{name}: width {width:.3f} um in the LEF, {row['width']:.3f} in the pin table")
        if (row["layer"], row["direction"]) != (layer, pin["direction"]):
            failures.append(f"{name}: {pin['direction']} on {layer} in the LEF, {row['direction']} on "
                            f"{row['layer']} in the pin table")

    for name in sorted(set(table) - set(signal)):
        failures.append(f"{name}: in the pin table, not a signal pin of the LEF")
    for name in sorted(set(ports) - set(signal)):
        failures.append(f"{name}: a port of the netlist, not a signal pin of the LEF")
    for name in sorted(set(signal) - set(ports)):
        failures.append(f"{name}: a signal pin of the LEF, not a port of the netlist")
    for name in sorted(set(ports) & set(signal)):
        if ports[name] != signal[name]["direction"]:
            failures.append(f"{name}: {signal[name]['direction']} in the LEF, {ports[name]} in the netlist")

    summary = (f"{len(signal)} signal pins of {macro} ({', '.join(f'{edge} {counts[edge]}' for edge in EDGES)}), "
               f"{len(table)} rows of the pin table (tolerance {TOLERANCE_UM} um), {len(ports)} netlist port bits, "
               f"supplies {', '.join(supplies) or 'none'} aside")
    return summary, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    try:
        summary, failures = check(arguments)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"pin edges FAIL: cannot check: {error}")
        return 2
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"pin edges FAIL: {len(failures)} failure{'s' if len(failures) > 1 else ''}; {summary}")
        return 1
    print(f"pin edges pass: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
