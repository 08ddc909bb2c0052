#!/usr/bin/env python3
"""Current density on the supply grid, from a final DEF and the segment currents of a sign-off IR run."""

import argparse
import bisect
import csv
import json
import math
import os
import re
import sys
import time
import traceback
from collections import defaultdict

# Limits
# SG13G2 Process Specification Rev. 1.2, section 2.15, Maximum Current Densities. The figures hold for 11 years
# at 105 C (under 0.01% failures), and the layout rules (SG13G2 Layout Rules Rev. 0.4) give none. They are applied
# as they stand, so a pass holds at 105 C. The kit gives no derating to the 125 C of the slow corner, which is a
# timing corner, and the project names no lifetime temperature.
LIMIT_SOURCE = "SG13G2 Process Specification Rev. 1.2, section 2.15, Maximum Current Densities"
LIMIT_TEMPERATURE = "11 years at 105 C"

# A metal takes its per-width figure (mA/um) above its narrow range, and within it a fixed current per line (mA)
METAL_LIMITS = {
    "Metal1": (1.0, 0.36, 0.36),
    "Metal2": (2.0, 0.30, 0.6),
    "Metal3": (2.0, 0.30, 0.6),
    "Metal4": (2.0, 0.30, 0.6),
    "Metal5": (2.0, 0.30, 0.6),
    "TopMetal1": (15.0, None, None),
    "TopMetal2": (16.0, None, None),
}
CUT_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

# Matching tolerances
# A wire node must lie on a drawn shape within POINT_TOLERANCE (database units). The solver merges the nodes of
# a via into the nearest node of each layer within ten routing pitches (at most 10 um), so a via's node may lie
# that far from the via it stands for.
POINT_TOLERANCE = 5
NODE_PITCHES = 10
NODE_MERGE_LIMIT = 10.0

BUCKET = 10000
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]
ORIENTATIONS = ("N", "S", "FN", "FS")
KIND_ORDER = {"wire": 0, "via": 1, "block": 2, "cell": 3}
CLASS_RANKS = ("rails, across channel mouths", "rails, inside the mouth boxes", "rails, elsewhere",
               "feeds, beside channel mouths", "feeds, elsewhere", "cell pins")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: cannot read '{text}' as a number") from None


# Technology LEF: layer order, pitches, current densities and fixed vias
def read_tech_lef(path):
    layers = []
    vias = {}
    with open(need(path)) as stream:
        lines = [line.split("#", 1)[0].split() for line in stream]
    index = 0
    while index < len(lines):
        words = lines[index]
        index += 1
        if len(words) == 2 and words[0] == "LAYER":
            layer = {"name": words[1], "type": None, "pitch": None, "dc": None}
            while index < len(lines) and lines[index][:2] != ["END", layer["name"]]:
                inner = lines[index]
                index += 1
                if inner[:1] == ["TYPE"]:
                    layer["type"] = inner[1]
                elif inner[:1] == ["PITCH"]:
                    layer["pitch"] = number(inner[1], path)
                elif inner[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                    layer["dc"] = number(inner[2], path) if len(inner) > 2 and inner[2] != ";" else "table"
            layers.append(layer)
        elif len(words) >= 2 and words[0].upper() == "VIA" and words[-1] != ";":
            name = words[1]
            via = {"rects": defaultdict(list)}
            current = None
            while index < len(lines) and lines[index][:2] != ["END", name]:
                inner = lines[index]
                index += 1
                if inner[:1] == ["LAYER"]:
                    current = inner[1]
                elif inner[:1] == ["RECT"] and current:
                    values = [number(value, path) for value in inner[1:5]]
                    via["rects"][current].append(values)
            vias[name] = via
    return layers, vias


# Cell and macro LEF: size, origin and supply pin shapes
def read_macro_lef(path, macros):
    with open(need(path)) as stream:
        lines = [line.split("#", 1)[0].split() for line in stream]
    index = 0
    while index < len(lines):
        words = lines[index]
        index += 1
        if len(words) != 2 or words[0] != "MACRO":
            continue
        macro = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
        while index < len(lines) and lines[index][:2] != ["END", macro["name"]]:
            inner = lines[index]
            index += 1
            if inner[:1] == ["CLASS"]:
                macro["class"] = inner[1]
            elif inner[:1] == ["SIZE"]:
                macro["size"] = (number(inner[1], path), number(inner[3], path))
            elif inner[:1] == ["ORIGIN"]:
                macro["origin"] = (number(inner[1], path), number(inner[2], path))
            elif inner[:1] == ["PIN"]:
                pin = inner[1]
                use = None
                rects = []
                layer = None
                while index < len(lines) and lines[index][:2] != ["END", pin]:
                    body = lines[index]
                    index += 1
                    if body[:1] == ["USE"]:
                        use = body[1]
                    elif body[:1] == ["LAYER"]:
                        layer = body[1]
                    elif body[:1] == ["RECT"]:
                        values = body[1:]
                        if values[0] == "MASK":
                            values = values[2:]
                        rects.append((layer, [number(value, path) for value in values[:4]]))
                    elif body[:1] == ["POLYGON"] and use in ("POWER", "GROUND"):
                        raise InputError(f"{path}: supply pin {pin} of {macro['name']} is a polygon")
                if use in ("POWER", "GROUND"):
                    macro["pins"][pin] = rects
            elif inner[:1] == ["OBS"]:
                while index < len(lines) and lines[index] != ["END"]:
                    index += 1
        if macro["size"] is None:
            raise InputError(f"{path}: macro {macro['name']} has no size")
        macros[macro["name"]] = macro


def via_from_rule(tokens, where):
    fields = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "+":
            raise InputError(f"{where}: cannot read '{tokens[position]}'")
        key = tokens[position + 1]
        end = position + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        fields.setdefault(key, []).append(tokens[position + 2:end])
        position = end
    if "PATTERN" in fields:
        raise InputError(f"{where}: via with a cut pattern")
    if "VIARULE" in fields:
        cut_width, cut_height = (int(value) for value in fields["CUTSIZE"][0])
        bottom, cut, top = fields["LAYERS"][0]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"][0])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"][0])
        rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", [["0", "0"]])[0])
        offsets = [int(value) for value in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y

        def pad(extra_x, extra_y, shift_x, shift_y):
            half_x = width / 2 + extra_x
            half_y = height / 2 + extra_y
            return (origin_x + shift_x - half_x, origin_y + shift_y - half_y,
                    origin_x + shift_x + half_x, origin_y + shift_y + half_y)

        return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                "pads": {bottom: [pad(bottom_x, bottom_y, offsets[0], offsets[1])],
                         top: [pad(top_x, top_y, offsets[2], offsets[3])]}}
    if "RECT" in fields:
        rects = defaultdict(list)
        for rect in fields["RECT"]:
            numbers = [int(value) for value in rect[1:] if value not in ("(", ")")]
            if len(numbers) != 4:
                raise InputError(f"{where}: cannot read a via rectangle")
            rects[rect[0]].append(tuple(numbers))
        return {"rects": rects}
    raise InputError(f"{where}: via of an unknown form")


# DEF: vias, placed instances and supply wiring
def read_def(path):
    design = {"dbu": None, "vias": {}, "components": [], "nets": {}}
    section = None
    statement = []
    with open(need(path)) as stream:
        for number_line, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise InputError(f"{path}:{number_line}: {section} ends inside a statement")
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            tokens, statement = statement[:-1], []
            where = f"{path}:{number_line}"
            if tokens[0] != "-":
                raise InputError(f"{where}: cannot read '{' '.join(tokens[:4])}'")
            if section == "VIAS":
                design["vias"][tokens[1]] = via_from_rule(tokens[2:], where)
            elif section == "COMPONENTS":
                read_component(tokens, where, design)
            else:
                read_special_net(tokens, where, design)
    if design["dbu"] is None:
        raise InputError(f"{path}: no UNITS line")
    if not design["nets"]:
        raise InputError(f"{path}: no SPECIALNETS")
    return design


def read_component(tokens, where, design):
    name, master = tokens[1], tokens[2]
    place = None
    halo = 0
    position = 3
    while position < len(tokens):
        word = tokens[position]
        if word in ("PLACED", "FIXED", "COVER"):
            if tokens[position + 1] != "(" or tokens[position + 4] != ")":
                raise InputError(f"{where}: cannot read the place of {name}")
            orient = tokens[position + 5]
            if orient not in ORIENTATIONS:
                raise InputError(f"{where}: {name} has orientation {orient}")
            place = (int(tokens[position + 2]), int(tokens[position + 3]), orient)
            position += 6
        elif word == "HALO":
            if tokens[position + 1] == "SOFT":
                position += 1
            halo = max(int(value) for value in tokens[position + 1:position + 5])
            position += 5
        else:
            position += 1
    if place:
        design["components"].append((name, master, place[0], place[1], place[2], halo))


def read_special_net(tokens, where, design):
    name = tokens[1]
    net = {"use": None, "pins": set(), "wires": [], "vias": []}
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        if close - position == 3:
            net["pins"].add((tokens[position + 1], tokens[position + 2]))
        position = close + 1
    layer = width = shape = None
    point = None
    while position < len(tokens):
        word = tokens[position]
        if word == "+":
            key = tokens[position + 1]
            if key == "USE":
                net["use"] = tokens[position + 2]
                position += 3
            elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                step = 3 if key == "SHIELD" else 2
                layer, width, shape, point = tokens[position + step], int(tokens[position + step + 1]), None, None
                position += step + 2
            elif key == "SHAPE":
                shape = tokens[position + 2]
                position += 3
            elif key == "MASK":
                position += 3
            elif key in ("SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "FIXEDBUMP"):
                position += 3
            else:
                raise InputError(f"{where}: special net {name}: cannot read '+ {key}'")
        elif word == "NEW":
            layer, width, shape, point = tokens[position + 1], int(tokens[position + 2]), None, None
            position += 3
        elif word == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                raise InputError(f"{where}: special net {name}: cannot read a point")
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            extension = int(values[2]) if len(values) == 3 else 0
            if point is not None:
                net["wires"].append((layer, width, shape, point, (x, y, extension)))
            point = (x, y, extension)
            position = close + 1
        elif layer and point and re.match(r"^[A-Za-z_]\w*$", word) and word not in ("DO", "STEP", "BY"):
            net["vias"].append((word, point[0], point[1], where))
            position += 1
        else:
            raise InputError(f"{where}: special net {name}: cannot read '{word}'")
    design["nets"][name] = net


# Shapes of every supply net, by layer, in buckets of BUCKET database units
class Shapes:
    def __init__(self):
        self.buckets = defaultdict(lambda: defaultdict(list))

    def add(self, net, layer, rect, kind, label):
        x0, y0, x1, y1 = rect
        entry = (x0, y0, x1, y1, kind, label)
        grid = self.buckets[(net, layer)]
        for bucket_x in range(int(x0 - POINT_TOLERANCE) // BUCKET, int(x1 + POINT_TOLERANCE) // BUCKET + 1):
            for bucket_y in range(int(y0 - POINT_TOLERANCE) // BUCKET, int(y1 + POINT_TOLERANCE) // BUCKET + 1):
                grid[(bucket_x, bucket_y)].append(entry)

    def at(self, net, layer, x, y):
        grid = self.buckets.get((net, layer))
        if grid is None:
            return []
        found = []
        for entry in grid.get((x // BUCKET, y // BUCKET), ()):
            if (entry[0] - POINT_TOLERANCE <= x <= entry[2] + POINT_TOLERANCE
                    and entry[1] - POINT_TOLERANCE <= y <= entry[3] + POINT_TOLERANCE):
                found.append(entry)
        return found


def place_rect(rect, origin, size, x, y, orient, dbu):
    left, bottom, right, top = ((value + origin[index % 2]) for index, value in enumerate(rect))
    width, height = size
    if orient in ("S", "FN"):
        left, right = width - right, width - left
    if orient in ("S", "FS"):
        bottom, top = height - top, height - bottom
    return (x + round(left * dbu), y + round(bottom * dbu), x + round(right * dbu), y + round(top * dbu))


def wire_rect(width, start, end, where):
    half = width // 2
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    if y0 == y1:
        low, high = (x0 - ext0, x1 + ext1) if x0 <= x1 else (x1 - ext1, x0 + ext0)
        return (low, y0 - half, high, y0 + half)
    if x0 == x1:
        low, high = (y0 - ext0, y1 + ext1) if y0 <= y1 else (y1 - ext1, y0 + ext0)
        return (x0 - half, low, x0 + half, high)
    raise InputError(f"{where}: a diagonal supply wire")


def build_geometry(design, tech_vias, macros, cut_between):
    dbu = design["dbu"]
    shapes = Shapes()
    vias = defaultdict(lambda: defaultdict(list))
    rails = defaultdict(list)
    via_count = defaultdict(int)
    supply = {name: net for name, net in design["nets"].items() if net["use"] in ("POWER", "GROUND")}
    if not supply:
        raise InputError("the DEF has no special net of USE POWER or GROUND")
    for name, net in supply.items():
        for layer, width, shape, start, end in net["wires"]:
            rect = wire_rect(width, start, end, f"special net {name}")
            shapes.add(name, layer, rect, "wire", shape or "wire")
            if shape == "FOLLOWPIN":
                rails[(name, layer)].append(rect)
        for via_name, x, y, where in net["vias"]:
            if via_name in design["vias"]:
                definition = design["vias"][via_name]
            elif via_name in tech_vias:
                definition = tech_vias[via_name]
            else:
                raise InputError(f"{where}: via {via_name} is defined neither in the DEF nor in the technology LEF")
            if "rects" in definition:
                metals = [layer for layer in definition["rects"] if layer not in cut_between.values()]
                cuts = [layer for layer in definition["rects"] if layer in cut_between.values()]
                if len(metals) != 2 or len(cuts) != 1:
                    raise InputError(f"{where}: via {via_name} is not one cut layer between two metals")
                cut = cuts[0]
                count = len(definition["rects"][cut])
                pads = {layer: definition["rects"][layer] for layer in metals}
                scale = dbu if via_name in tech_vias and via_name not in design["vias"] else 1
            else:
                cut, count, pads, scale = definition["cut"], definition["cuts"], definition["pads"], 1
            for layer, rects in pads.items():
                for rect in rects:
                    box = (x + round(rect[0] * scale), y + round(rect[1] * scale),
                           x + round(rect[2] * scale), y + round(rect[3] * scale))
                    shapes.add(name, layer, box, "via", via_name)
            vias[(name, cut)][(x // BUCKET, y // BUCKET)].append((x, y, count, via_name))
            via_count[(name, cut)] += 1

    # Pins of cells and macros on the supply nets
    blocks = []
    pin_nets = defaultdict(dict)
    for name, net in supply.items():
        for component, pin in net["pins"]:
            if component == "PIN":
                continue
            pin_nets[component][pin] = name
    anywhere = pin_nets.get("*", {})
    for component, master, x, y, orient, halo in design["components"]:
        macro = macros.get(master)
        if macro is None:
            raise InputError(f"instance {component}: no LEF macro {master}")
        nets = {**anywhere, **pin_nets[component]} if component in pin_nets else anywhere
        kind = "block" if macro["class"] == "BLOCK" else "cell"
        for pin, rects in macro["pins"].items():
            net = nets.get(pin)
            if net is None:
                continue
            for layer, rect in rects:
                shapes.add(net, layer, place_rect(rect, macro["origin"], macro["size"], x, y, orient, dbu), kind,
                           f"{component} {pin}")
        if kind == "block":
            width, height = macro["size"]
            blocks.append((x, y, x + round(width * dbu), y + round(height * dbu), halo, component))
    return shapes, vias, rails, via_count, blocks, sorted(supply)


# Channel mouths: the ends of every channel between two SRAM rows of a column, with the halo beside them
def mouth_boxes(blocks, reach):
    columns = defaultdict(list)
    for box in blocks:
        columns[(box[0], box[2])].append(box)
    mouths = []
    for (left, right), boxes in sorted(columns.items()):
        boxes.sort(key=lambda box: box[1])
        for lower, upper in zip(boxes, boxes[1:]):
            halo = max(lower[4], upper[4])
            if upper[1] - lower[3] <= 2 * halo:
                continue
            mouths.append((left - halo, lower[3], left + reach, upper[1]))
            mouths.append((right - reach, lower[3], right + halo, upper[1]))
    return mouths


def inside(boxes, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


# Sign-off's run: the power and corner behind its currents
def read_run(ir_dir, nets):
    figures = {}
    for net in nets:
        log = need(os.path.join(ir_dir, f"{net}.log"))
        text = open(log).read()
        found = {}
        for key, pattern in (("power", r"Total power\s*:\s*(\S+) W"), ("volts", r"Supply voltage\s*:\s*(\S+) V"),
                             ("corner", r"Corner\s*:\s*(\S+)")):
            match = re.search(pattern, text)
            if not match:
                raise InputError(f"{log}: no {key} line")
            found[key] = match.group(1)
        figures[net] = found
    report = need(os.path.join(os.path.dirname(os.path.abspath(ir_dir)), "report.json"))
    try:
        run = json.load(open(report))
        checks = run["checks"]
        items = {item["name"]: item["text"] for item in checks["power"]["items"]}
        power = [items["total"]] + [text for name, text in sorted(items.items()) if name.startswith("period/")]
        notes = [f"power check: {note}" for note in checks["power"].get("notes", [])]
        notes += [f"IR check: {note}" for note in checks["ir"].get("notes", [])]
        title = f"{run['name']}, verdict {run['verdict']}, IR check {checks['ir']['status']}"
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{report}: no power total or IR section ({error})") from None
    return figures, power, notes, title, report


def read_currents(path, layers):
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty")
        if [column.strip() for column in header] != COLUMNS:
            raise InputError(f"{path}: columns are {header}, not {COLUMNS}")
        rows = []
        for number_line, row in enumerate(reader, 2):
            if len(row) != 7 or row[0] not in layers or row[3] not in layers:
                raise InputError(f"{path}:{number_line}: cannot read {','.join(row)}")
            try:
                current = float(row[6])
                if not math.isfinite(current):
                    raise ValueError(row[6])
                rows.append((row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000), row[3],
                             round(float(row[4]) * 1000), round(float(row[5]) * 1000), abs(current)))
            except (ValueError, OverflowError):
                raise InputError(f"{path}:{number_line}: cannot read {','.join(row)}") from None
    if not rows:
        raise InputError(f"{path}: no segment")
    return rows


def limit_density(layer, width_um):
    per_width, narrow, per_line = METAL_LIMITS[layer]
    if narrow is not None and width_um <= narrow:
        return per_line / width_um
    return per_width


def across(entry, dx, dy):
    if dy == 0:
        return entry[3] - entry[1]
    if dx == 0:
        return entry[2] - entry[0]
    return min(entry[2] - entry[0], entry[3] - entry[1])


# A segment takes the width of the grid shape it lies on, even where a cell pin overlaps it, and of the widest
# shape of that kind. One whose ends lie on two touching shapes takes the narrower of the two.
def match_wire(shapes, net, layer, x0, y0, x1, y1):
    dx, dy = x1 - x0, y1 - y0
    first = shapes.at(net, layer, x0, y0)
    best = None
    for entry in first:
        if (entry[0] - POINT_TOLERANCE <= x1 <= entry[2] + POINT_TOLERANCE
                and entry[1] - POINT_TOLERANCE <= y1 <= entry[3] + POINT_TOLERANCE):
            key = (-KIND_ORDER[entry[4]], across(entry, dx, dy))
            if best is None or key > best[0]:
                best = (key, entry, entry)
    if best:
        return best[0][1], best[1], best[2]

    second = shapes.at(net, layer, x1, y1)
    for one in first:
        for other in second:
            if (one[0] <= other[2] + POINT_TOLERANCE and other[0] <= one[2] + POINT_TOLERANCE
                    and one[1] <= other[3] + POINT_TOLERANCE and other[1] <= one[3] + POINT_TOLERANCE):
                width = min(across(one, dx, dy), across(other, dx, dy))
                key = (-max(KIND_ORDER[one[4]], KIND_ORDER[other[4]]), width)
                if best is None or key > best[0]:
                    best = (key, one, other)
    if best:
        return best[0][1], best[1], best[2]
    return None


def match_via(vias, net, cut, lower, upper, reach):
    (lower_x, lower_y, lower_reach), (upper_x, upper_y, upper_reach) = lower + (reach[0],), upper + (reach[1],)
    grid = vias.get((net, cut))
    if grid is None:
        return None, None
    best = None
    span = max(lower_reach, upper_reach)
    for bucket_x in range((min(lower_x, upper_x) - span) // BUCKET, (max(lower_x, upper_x) + span) // BUCKET + 1):
        for bucket_y in range((min(lower_y, upper_y) - span) // BUCKET,
                              (max(lower_y, upper_y) + span) // BUCKET + 1):
            for via in grid.get((bucket_x, bucket_y), ()):
                to_lower = math.hypot(via[0] - lower_x, via[1] - lower_y)
                to_upper = math.hypot(via[0] - upper_x, via[1] - upper_y)
                if to_lower > lower_reach or to_upper > upper_reach:
                    continue
                if best is None or to_lower + to_upper < best[0]:
                    best = (to_lower + to_upper, via, max(to_lower, to_upper))
    return (best[1], best[2]) if best else (None, None)


def rail_stretch(feeds, net, rail, x):
    positions = feeds.get((net, rail), [])
    index = bisect.bisect_left(positions, x)
    left = positions[index - 1] if index > 0 else None
    right = positions[index] if index < len(positions) else None
    return left, right


def um(value):
    return value / 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--ir", required=True, help="ir folder of a sign-off run on that layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--mouth", type=float, required=True, help="soft blockage at each channel end, um")
    parser.add_argument("--mouth-margin", type=float, required=True, help="margin of the mouth into the channel, um")
    parser.add_argument("--report", help="report file, written besides standard output")
    parser.add_argument("--worst", type=int, default=5, help="segments listed per class over the limit")
    args = parser.parse_args()
    started = time.time()
    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    try:
        status = check(args, say, started)
    except InputError as error:
        say(f"ERROR: {error}")
        say("current density: ERROR, the check could not run")
        status = 2
    except Exception:
        say("ERROR: the check stopped on an exception")
        say(traceback.format_exc().rstrip())
        say("current density: ERROR, the check could not run")
        status = 2
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    sys.exit(status)


def check(args, say, started):
    layers, tech_vias = read_tech_lef(args.tech_lef)
    order = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    routing = {layer["name"]: layer for layer in order if layer["type"] == "ROUTING"}
    cut_between = {}
    for below, cut, above in zip(order, order[1:], order[2:]):
        if below["type"] == "ROUTING" and cut["type"] == "CUT" and above["type"] == "ROUTING":
            cut_between[(below["name"], above["name"])] = cut["name"]
    for name in routing:
        if name not in METAL_LIMITS:
            raise InputError(f"no current density limit for {name}")
    for cut in cut_between.values():
        if cut not in CUT_LIMITS:
            raise InputError(f"no current density limit for {cut}")
    macros = {}
    for path in args.lef:
        read_macro_lef(path, macros)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    if dbu != 1000:
        raise InputError(f"{args.def_file}: {dbu} database units per um, the currents are read at 1000")
    shapes, vias, rails, via_count, blocks, nets = build_geometry(design, tech_vias, macros, cut_between)
    reach = round((args.mouth + args.mouth_margin) * dbu)
    mouths = mouth_boxes(blocks, reach)
    if not mouths:
        raise InputError(f"{args.def_file}: no channel between the SRAMs")
    merge = {name: round(min(NODE_MERGE_LIMIT, NODE_PITCHES * (layer["pitch"] or 0)) * dbu)
             for name, layer in routing.items()}
    figures, power, notes, title, report = read_run(args.ir, nets)
    loaded = time.time() - started

    # Feeds of every rail: the vias on it to the layer above
    cut_above = {below: cut for (below, above), cut in cut_between.items()}
    feeds = defaultdict(list)
    feed_rail = {}
    for (net, layer), rects in rails.items():
        cut = cut_above.get(layer)
        grid = vias.get((net, cut), {})
        for rect in rects:
            for bucket_x in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                for via in grid.get((bucket_x, ((rect[1] + rect[3]) // 2) // BUCKET), ()):
                    if rect[0] <= via[0] <= rect[2] and rect[1] <= via[1] <= rect[3]:
                        feeds[(net, rect)].append(via[0])
                        feed_rail[(net, cut, via)] = (layer, rect)
    for positions in feeds.values():
        positions.sort()

    # Segments
    classes = {}
    subsets = {}
    farthest = defaultdict(float)
    touching = defaultdict(lambda: [0, 0])
    via_current = defaultdict(float)
    via_segments = defaultdict(int)
    cut_total = defaultdict(float)
    top_layer = {}
    unmatched = []
    counted = defaultdict(int)
    names = [layer["name"] for layer in order]
    for net in nets:
        rows = read_currents(os.path.join(args.ir, f"{net}.current.csv"), routing)
        counted[net] = len(rows)
        top_layer[net] = max((layer for row in rows for layer in (row[0], row[3])), key=names.index)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            if layer0 == layer1:
                found = match_wire(shapes, net, layer0, x0, y0, x1, y1)
                if found is None:
                    unmatched.append(f"{net} {layer0} ({um(x0):.3f}, {um(y0):.3f})-({um(x1):.3f}, {um(y1):.3f})")
                    continue
                width, one, other = found
                touching[layer0][one is not other] += 1
                width_um = width / dbu
                if width_um <= 0:
                    raise InputError(f"{net} {layer0}: a shape of no width at ({um(x0)}, {um(y0)})")
                density = current * 1000 / width_um
                limit = limit_density(layer0, width_um)
                name = layer0
                extra = one[5] if one is other else f"{one[5]} and {other[5]}"
                kinds = (one[4], other[4])
                rail = one if one[5] == "FOLLOWPIN" else other if other[5] == "FOLLOWPIN" else None

                # The solver joins the supply-pin shapes of a cell at one node of its own, so some rail current
                # detours through the pin's stubs. Those segments are judged on the stub and its narrow-line limit.
                if "cell" in kinds:
                    name = f"{layer0} cell pins"
                    extra = one[5] if one[4] == "cell" else other[5]
                elif "block" in kinds:
                    name = f"{layer0} SRAM pins"
                    extra = one[5] if one[4] == "block" else other[5]
                elif rail:
                    middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
                    left, right = rail_stretch(feeds, net, rail[:4], middle_x)
                    start = rail[0] if left is None else left
                    end = rail[2] if right is None else right
                    across_mouth = any(box[0] <= end and start <= box[2] and box[1] <= middle_y <= box[3]
                                       for box in mouths)
                    name = f"{layer0} rails, across channel mouths" if across_mouth else f"{layer0} rails, elsewhere"
                    if left is None or right is None:
                        extra = f"rail end, fed from one side over {um(end - start):.1f} um"
                    else:
                        extra = f"rail fed at x {um(left):.1f} and {um(right):.1f}, {um(right - left):.1f} um apart"
                    if inside(mouths, middle_x, middle_y):
                        record(subsets, f"{layer0} rails, inside the mouth boxes", layer0, net, (x0, y0, x1, y1),
                               current, f"{width_um:.3f} um", density, limit, extra)
                record(classes, name, layer0, net, (x0, y0, x1, y1), current, f"{width_um:.3f} um", density, limit,
                       extra)
            else:
                pair = (layer0, layer1) if (layer0, layer1) in cut_between else (layer1, layer0)
                if pair not in cut_between:
                    unmatched.append(f"{net} {layer0}-{layer1}: no cut layer joins them")
                    continue
                cut = cut_between[pair]
                lower, upper = ((x0, y0), (x1, y1)) if pair == (layer0, layer1) else ((x1, y1), (x0, y0))
                via, distance = match_via(vias, net, cut, lower, upper, (merge[pair[0]], merge[pair[1]]))
                if via is None:
                    unmatched.append(f"{net} {cut} ({um(lower[0]):.3f}, {um(lower[1]):.3f}) on {pair[0]} to "
                                     f"({um(upper[0]):.3f}, {um(upper[1]):.3f}) on {pair[1]}")
                    continue
                via_current[(net, cut, via)] += current
                via_segments[(net, cut, via)] += 1
                cut_total[(net, cut)] += current
                farthest[cut] = max(farthest[cut], distance)
    if unmatched:
        for text in unmatched[:20]:
            say(f"ERROR: segment on no drawn shape: {text}")
        raise InputError(f"{len(unmatched)} segment(s) lie on no drawn shape of their net")
    for (net, cut, via), current in via_current.items():
        x, y, count, via_name = via
        density = current * 1000 / count
        record(classes, cut, cut, net, (x, y, x, y), current, f"{count} cuts", density, CUT_LIMITS[cut],
               f"{via_name}, {via_segments[(net, cut, via)]} segment(s)")

        # Rail feeds: the solver's links through cell pins carry some rail current that no segment shows, so a
        # feed's whole current is also taken on the rail beside it. No stretch of the rail can carry more.
        if (net, cut, via) in feed_rail:
            layer, rail = feed_rail[(net, cut, via)]
            width_um = (rail[3] - rail[1]) / dbu
            positions = feeds[(net, rail)]
            index = positions.index(x)
            start = positions[index - 1] if index > 0 else rail[0]
            end = positions[index + 1] if index + 1 < len(positions) else rail[2]
            beside = any(box[0] <= end and start <= box[2] and box[1] <= y <= box[3] for box in mouths)
            name = f"{layer} rail feeds, beside channel mouths" if beside else f"{layer} rail feeds, elsewhere"
            record(classes, name, layer, net, (x, y, x, y), current, f"{width_um:.3f} um", current * 1000 / width_um,
                   limit_density(layer, width_um), f"feeds the rail from x {um(start):.1f} to {um(end):.1f}")
    quiet = {}
    for (net, cut), count in via_count.items():
        matched = sum(1 for key in via_current if key[0] == net and key[1] == cut)
        quiet[(net, cut)] = (count, matched)

    # Report
    say(f"Current density on the supply grid of {args.def_file}")
    say()
    say(f"Currents: {args.ir}, the static solution of sign-off's IR check")
    say(f"  run {title} ({report})")
    for net in nets:
        entry = figures[net]
        say(f"  {net}: {counted[net]} segments; its log gives total power {entry['power']} W, net voltage "
            f"{entry['volts']} V, solver corner {entry['corner']}")
    say(f"  power check, whose per-instance power the IR check applies: {power[0]}")
    for text in power[1:]:
        say(f"    {text}")
    for note in notes:
        say(f"  {note}")
    supply_volts = max(float(entry["volts"]) for entry in figures.values())
    if supply_volts <= 0:
        raise InputError(f"{args.ir}: no net has a supply voltage above 0 V")
    for net in nets:
        top = top_layer[net]
        below = next((pair for pair in cut_between if pair[1] == top), None)
        if below:
            cut = cut_between[below]
            expected = float(figures[net]["power"]) / supply_volts * 1000
            say(f"  {net}: {cut_total[(net, cut)] * 1000:.2f} mA flow down the {cut} cuts from {top}, against "
                f"{expected:.2f} mA of power over supply voltage")
    say(f"Limits: {LIMIT_SOURCE}, for {LIMIT_TEMPERATURE}.")
    say("  They are applied as they stand, with no derating to the 125 C of the slow corner. A metal takes mA per um")
    say("  of drawn width (within its narrow range a fixed current per line), a via layer mA per cut, and the")
    say("  currents of a via's segments are summed. The solver joins the supply-pin shapes of each cell at a node of")
    say("  its own, and those links carry some rail current that no segment shows. So each rail feed's whole current")
    say("  is also judged on the rail beside it, which no stretch of that rail can exceed.")
    depth = args.mouth + args.mouth_margin
    say(f"Channel mouths: {len(mouths)} boxes, each channel end with its halo and {depth:g} um into the channel.")
    say("  A rail segment is across a mouth when the rail between its two feeds crosses a box.")
    say()
    header = (f"{'class':40} {'count':>7} {'over':>5}  {'worst segment (um)':38} {'net':4} {'mA':>7} "
              f"{'width/cuts':>10} {'density':>8} {'limit':>6} {'ratio':>6}")
    say(header)
    say("-" * len(header))
    failures = []
    listed = sorted(list(classes) + list(subsets), key=lambda key: class_order(key, order))
    for name in listed:
        entry = classes.get(name) or subsets[name]
        say(table_row(name, entry))
        if name in classes and entry["over"]:
            failures.append((name, entry))
    say("-" * len(header))
    say("density and limit: mA/um for a metal, mA/cut for a via layer; count: segments, or vias for a via layer and")
    say("the rail feeds")
    say()
    say("Where the worst segment of each class lies:")
    for name in listed:
        entry = classes.get(name) or subsets[name]
        say(f"  {name}: {entry['worst']['extra']}")
    say()
    tolerance = POINT_TOLERANCE / dbu
    say(f"Matching: every segment lies on a drawn shape of its net (within {tolerance:g} um). Wire segments with their")
    say("ends on two touching shapes, and the farthest via node from the via it was matched to:")
    say("  " + ", ".join(f"{layer} {count[1]} of {sum(count)}" for layer, count in
                         sorted(touching.items(), key=lambda item: names.index(item[0]))))
    say("  " + ", ".join(f"{cut} {um(distance):.2f} um (limit {um(merge[below]):.1f} and {um(merge[above]):.1f})"
                         for (below, above), cut in cut_between.items() if cut in farthest
                         for distance in [farthest[cut]]))
    say("Vias of the DEF that carry no segment of their own (the solver merged their nodes into a neighbour's):")
    say("  " + ", ".join(f"{net} {cut} {count - matched} of {count}" for (net, cut), (count, matched)
                          in sorted(quiet.items())))
    say()
    say("The limits against the technology LEF's DCCURRENTDENSITY AVERAGE:")
    say(f"  {'layer':10} {'spec, wide':>12} {'spec, narrow':>18} {'LEF':>6}  difference")
    for layer in order:
        name = layer["name"]
        lef = layer["dc"]
        if name in METAL_LIMITS:
            per_width, narrow, per_line = METAL_LIMITS[name]
            wide = f"{per_width:g} mA/um"
            narrow_text = f"{per_line:g} mA to {narrow:g} um" if narrow else "-"
            figure = per_width
            note = "the LEF has no narrow-line limit" if narrow else ""
        elif name in CUT_LIMITS:
            wide = f"{CUT_LIMITS[name]:g} mA/cut"
            narrow_text = "-"
            figure = CUT_LIMITS[name]
            note = "same number, but LEF reads a cut layer's figure as mA per um2 of cut"
        else:
            continue
        if lef is None:
            note = "not in the LEF"
            lef = "-"
        elif lef == "table":
            note = "a table in the LEF, not compared"
        else:
            if lef != figure:
                note = f"the LEF gives {lef:g}" + (f"; {note}" if note else "")
            lef = f"{lef:g}"
        say(f"  {name:10} {wide:>12} {narrow_text:>18} {lef:>6}  {note}")
    say()
    for name, entry in failures:
        unit = "mA/cut" if entry["layer"] in CUT_LIMITS else "mA/um"
        for item in sorted(entry["over"], key=lambda item: -item["ratio"])[:args.worst]:
            say(f"FAIL {name}: {item['net']} {place_text(item['place'])}, {item['current'] * 1000:.4f} mA on "
                f"{item['size']}, {item['density']:.4f} {unit} over {item['limit']:.3f} (ratio {item['ratio']:.3f}), "
                f"{item['extra']}")
        say(f"FAIL {name}: {len(entry['over'])} of {entry['count']} over the limit")
    worst_name = max(classes, key=lambda key: classes[key]["worst"]["ratio"])
    elapsed = time.time() - started
    say(f"Run time: {elapsed:.0f} s, of which {loaded:.0f} s reading the DEF and LEFs")
    verdict = "FAIL" if failures else "PASS"
    say(f"current density: {verdict}, worst ratio {classes[worst_name]['worst']['ratio']:.3f} ({worst_name})")
    return 1 if failures else 0


def place_text(place):
    x0, y0, x1, y1 = (um(value) for value in place)
    if (x0, y0) == (x1, y1):
        return f"{x0:.2f}, {y0:.2f}"
    if y0 == y1:
        return f"{min(x0, x1):.2f}-{max(x0, x1):.2f}, {y0:.2f}"
    if x0 == x1:
        return f"{x0:.2f}, {min(y0, y1):.2f}-{max(y0, y1):.2f}"
    return f"{x0:.2f}, {y0:.2f} to {x1:.2f}, {y1:.2f}"


def table_row(name, entry):
    worst = entry["worst"]
    return (f"{name:40} {entry['count']:>7} {len(entry['over']):>5}  {place_text(worst['place']):38} "
            f"{worst['net']:4} {worst['current'] * 1000:>7.4f} {worst['size']:>10} {worst['density']:>8.4f} "
            f"{worst['limit']:>6.2f} {worst['ratio']:>6.3f}")


def class_order(name, order):
    layer = name.split()[0]
    names = [entry["name"] for entry in order]
    rank = next((index for index, part in enumerate(CLASS_RANKS) if part in name), len(CLASS_RANKS))
    return (names.index(layer) if layer in names else len(names), rank, name)


def record(classes, name, layer, net, place, current, size, density, limit, extra):
    entry = classes.get(name)
    if entry is None:
        entry = classes[name] = {"layer": layer, "count": 0, "over": [], "worst": None}
    entry["count"] += 1
    ratio = density / limit
    if entry["worst"] is None or ratio > entry["worst"]["ratio"] or ratio > 1:
        item = {"net": net, "place": place, "current": current, "size": size, "density": density, "limit": limit,
                "ratio": ratio, "extra": extra}
        if entry["worst"] is None or ratio > entry["worst"]["ratio"]:
            entry["worst"] = item
        if ratio > 1:
            entry["over"].append(item)


if __name__ == "__main__":
    main()
