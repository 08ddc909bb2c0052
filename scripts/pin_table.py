#!/usr/bin/env python3
"""Pin table of a block abstract: every signal pin with its edge, layer and position along the edge.

Usage: pin_table.py ABSTRACT.lef [--case CASE.txt] > pin_table.txt
A case file moves rows of the written table (line: shift_row NAME DELTA_UM), so that the pin edge check can be seen
to fail on a table that no longer matches the abstract."""

import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import Unreadable, parse_lef  # noqa: E402

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")
COLUMNS = ("pin", "direction", "edge", "layer", "position_um", "width_um")

# Half a database unit at 1,000 per micron
EPSILON = 0.0005


def read_abstract(path):
    text = open(path).read()
    for origin in re.findall(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", text, re.M):
        if any(float(value) != 0 for value in origin):
            raise Unreadable(f"{path}: ORIGIN {' '.join(origin)}, and only an origin of 0 0 is read")
    macro, size, pins, _, _ = parse_lef(path)
    return macro, size, pins


def is_supply(pin):
    return pin["use"] in SUPPLY_USES


def edges_touched(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    touching = zip(EDGES, (x0 <= EPSILON, y1 >= height - EPSILON, x1 >= width - EPSILON, y0 <= EPSILON))
    return {edge for edge, hit in touching if hit}


def inside(box, size):
    x0, y0, x1, y1 = box
    return x0 >= -EPSILON and y0 >= -EPSILON and x1 <= size[0] + EPSILON and y1 <= size[1] + EPSILON


def along(box, edge):
    """Centre and extent of a shape along its edge: y on west and east, x on north and south."""
    low, high = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
    return (low + high) / 2, high - low


def edge_shapes(pin, size):
    return [(layer, box, edges_touched(box, size)) for layer, box in pin["shapes"] if edges_touched(box, size)]


def pin_row(name, pin, size):
    shapes = edge_shapes(pin, size)
    if len(shapes) != 1:
        raise Unreadable(f"pin {name} has {len(shapes)} shapes on the block's edges, where a row holds one")
    layer, box, edges = shapes[0]
    if len(edges) != 1:
        raise Unreadable(f"pin {name} touches the {' and '.join(sorted(edges))} edges")
    edge = edges.pop()
    position, width = along(box, edge)
    return {"pin": name, "direction": pin["direction"], "edge": edge, "layer": layer,
            "position": position, "width": width}


def ordered(rows):
    return sorted(rows, key=lambda row: (EDGES.index(row["edge"]), row["position"], row["pin"]))


def shifted(rows, case):
    by_name = {row["pin"]: row for row in rows}
    for number, line in enumerate(open(case), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "expect":
            continue
        if len(words) != 3 or words[0] != "shift_row":
            raise Unreadable(f"{case}:{number}: cannot read '{line.strip()}'")
        if words[1] not in by_name:
            raise Unreadable(f"{case}:{number}: no row {words[1]}")
        by_name[words[1]]["position"] += float(words[2])
    return rows


def main():
    arguments = sys.argv[1:]
    case = None
    if "--case" in arguments:
        index = arguments.index("--case")
        case = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 1:
        sys.exit(__doc__)
    path = arguments[0]

    try:
        macro, size, pins = read_abstract(path)
        rows = [pin_row(name, pin, size) for name, pin in pins.items() if not is_supply(pin)]
        if case:
            rows = shifted(rows, case)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        sys.exit(f"pin table: cannot write: {error}")
    if not rows:
        sys.exit(f"pin table: {path} has no signal pins")
    supplies = sorted(f"{name} ({'/'.join(sorted({layer for layer, _ in pin['shapes']}))})"
                      for name, pin in pins.items() if is_supply(pin))
    with open(path, "rb") as stream:
        checksum = hashlib.sha256(stream.read()).hexdigest()

    print(f"# Pin table of {macro}, written by scripts/pin_table.py from {path} (sha256 {checksum[:16]})")
    print("# Signal pins by edge, west, north, east and south, each edge in order of position. The position is the")
    print("# pin's centre along its edge, in um: y from the south edge on the west and east edges, x from the west")
    print("# edge on the north and south edges. The width is the pin's extent along the edge.")
    print(f"# Supply pins, across the block rather than on an edge: {', '.join(supplies) or 'none'}")
    print(f"outline {size[0]:.3f} x {size[1]:.3f} um")
    print(f"{COLUMNS[0]:24s} {COLUMNS[1]:9s} {COLUMNS[2]:5s} {COLUMNS[3]:7s} {COLUMNS[4]:>11s} {COLUMNS[5]:>8s}")
    for row in ordered(rows):
        print(f"{row['pin']:24s} {row['direction']:9s} {row['edge']:5s} {row['layer']:7s} "
              f"{row['position']:11.3f} {row['width']:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
