#!/usr/bin/env python3
"""Wire edits of release 1.3's metal-only change, on the DEF text.

prune: cut from each net the branch that led to a pin that the netlist patch moved off it, back to the first
junction or remaining pin, and never into Metal5 or above.
taps: choose where each existing net that takes new pins meets its branch: a box on its own nearest wire of
Metal2 to Metal4 with room around it, or its nearest old pin where only vias on pins are left of it.
splice: add the wiring that the held routing session made for the new and extended nets.
"""

import argparse
import collections
import heapq
import re
import sys

HELD_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
# Reach round a lifted pin within which a wire of its old net on Metal2 is cut and bridged, in DEF units
BRIDGE_GUARD = 150
# Patch that gives a layer its least area round a lone via, along the layer's direction, in DEF units
PATCHES = {"Metal1": (-300, -80, 300, 80), "Metal2": (-100, -380, 100, 380), "Metal3": (-380, -100, 380, 100),
           "Metal4": (-100, -380, 100, 380)}


def fail(message):
    print(f"wires.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_vias(lef_paths, def_path):
    """Routing layers at the bottom and top of each via"""
    vias = {}
    for path in lef_paths:
        name = None
        layers = []
        for line in open(path):
            match = re.match(r"\s*VIA\s+(\S+)", line, re.IGNORECASE)
            if match and not line.strip().upper().startswith("VIARULE"):
                name = match.group(1)
                layers = []
                continue
            if name:
                match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                if match:
                    layers.append(match.group(1))
                if re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
                    if len(layers) >= 3:
                        vias[name] = (layers[0], layers[-1])
                    name = None
    in_vias = False
    for line in open(def_path):
        if line.startswith("VIAS "):
            in_vias = True
            continue
        if line.startswith("END VIAS"):
            break
        if in_vias:
            match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", line)
            if match:
                vias[match.group(1)] = (match.group(2), match.group(3))
    if not vias:
        fail("no via definitions")
    return vias


def read_pins(path):
    """Pin shapes: lifted[(net)] and remaining[(net)], each a list of (pin, layer, rect)"""
    lifted = collections.defaultdict(list)
    remaining = collections.defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        kind, net, inst, pin, layer, x1, y1, x2, y2 = line.rstrip("\n").split("\t")
        row = (f"{inst}/{pin}", layer, (int(x1), int(y1), int(x2), int(y2)))
        (lifted if kind == "lifted" else remaining)[net].append(row)
    return lifted, remaining


def split_nets(lines):
    """DEF NETS entries: (name, header lines, routing lines), the routing one element a line"""
    entries = []
    current = None
    for line in lines:
        match = re.match(r"    - (\S+)", line)
        if match:
            if current:
                entries.append(current)
            current = [match.group(1), [line], []]
            continue
        stripped = line.strip()
        if stripped.startswith("+ ROUTED") or stripped.startswith("NEW ") or current[2]:
            current[2].append(line)
        else:
            current[1].append(line)
    if current:
        entries.append(current)
    return entries


def parse_element(line):
    """One routing element: layer, points, via name, patch rectangle"""
    text = line.strip()
    text = re.sub(r"^\+ ROUTED\s+|^NEW\s+", "", text)
    text = text.rstrip(";").strip()
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer = tokens[0]
    points = []
    via = None
    rect = None
    index = 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            if rect is not None and rect == []:
                rect = tuple(int(value) for value in values)
                continue
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            continue
        if token == "RECT":
            rect = []
        elif token == "TAPER":
            # The wire keeps the layer's own width, which every rule here shares
            pass
        elif token in ("MASK", "TAPERRULE", "STYLE", "VIRTUAL"):
            fail(f"cannot read '{line.strip()}'")
        else:
            via = token
        index += 1
    return layer, points, via, rect


class ShapeIndex:
    """Wires and via pads of every net on the lower routing layers, in buckets, for clearance queries"""

    LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
    BUCKET = 10000
    VIA_PAD = 190

    def __init__(self, def_path, vias, widths, skip=lambda name: False):
        self.buckets = collections.defaultdict(list)
        in_nets = False
        name = None
        for line in open(def_path):
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"    - (\S+)", line)
            if match:
                name = None if skip(match.group(1)) else match.group(1)
                continue
            stripped = line.strip()
            if name is None or not (stripped.startswith("+ ROUTED") or stripped.startswith("NEW ")):
                continue
            layer, points, via, rect = parse_element(line)
            for shape_layer, box in element_boxes(layer, points, via, rect, vias, widths, self.VIA_PAD):
                if shape_layer in self.LAYERS:
                    self.add(shape_layer, box, name)

    def add(self, layer, box, name):
        for bx in range(box[0] // self.BUCKET, box[2] // self.BUCKET + 1):
            for by in range(box[1] // self.BUCKET, box[3] // self.BUCKET + 1):
                self.buckets[(layer, bx, by)].append((box, name))

    def near(self, layer, box, margin, own=()):
        """Names of other nets with a shape within margin of the box on the layer"""
        found = set()
        x1, y1, x2, y2 = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
        for bx in range(x1 // self.BUCKET, x2 // self.BUCKET + 1):
            for by in range(y1 // self.BUCKET, y2 // self.BUCKET + 1):
                for other, name in self.buckets.get((layer, bx, by), ()):
                    if name in own:
                        continue
                    if other[0] < x2 and other[2] > x1 and other[1] < y2 and other[3] > y1:
                        found.add(name)
        return found


def element_boxes(layer, points, via, rect, vias, widths, pad):
    """Rectangles of a routing element: the wire with its end extensions, patches, and a pad for each via layer"""
    half = widths.get(layer, 200) // 2
    boxes = []
    if rect is not None:
        x, y = points[0]
        boxes.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    elif len(points) >= 2:
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    if via and points and via in vias:
        x, y = points[-1]
        for via_layer in vias[via]:
            boxes.append((via_layer, (x - pad, y - pad, x + pad, y + pad)))
    return boxes


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def on_segment(point, first, second):
    if first[0] == second[0] == point[0]:
        return min(first[1], second[1]) <= point[1] <= max(first[1], second[1])
    if first[1] == second[1] == point[1]:
        return min(first[0], second[0]) <= point[0] <= max(first[0], second[0])
    return False


def wire_graph(elements, vias):
    """Edges of a net's wire graph, segments split at every point on them and vias between their two layers, and
    the edges at each node"""
    points_by_layer = collections.defaultdict(set)
    for layer, points, via, rect in elements:
        for point in points:
            points_by_layer[layer].add(point)
        if via and points:
            bottom, top = vias[via]
            points_by_layer[bottom].add(points[-1])
            points_by_layer[top].add(points[-1])
    edges = []
    for number, (layer, points, via, rect) in enumerate(elements):
        for first, second in zip(points, points[1:]):
            stops = sorted((p for p in points_by_layer[layer] if on_segment(p, first, second)),
                           key=lambda p: abs(p[0] - first[0]) + abs(p[1] - first[1]))
            for start, end in zip(stops, stops[1:]):
                edges.append(("wire", layer, (layer, start), (layer, end), number))
        if via and points:
            bottom, top = vias[via]
            edges.append(("via", via, (bottom, points[-1]), (top, points[-1]), number))
    at_node = collections.defaultdict(list)
    for index, edge in enumerate(edges):
        at_node[edge[2]].append(index)
        at_node[edge[3]].append(index)
    return edges, at_node


LAYER_LEVEL = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}


def driver_levels(elements, vias, driver_pins):
    """For each element of a net, the lowest top layer through which it reaches the driving pin: the antenna
    rule counts the metal of a gate's side until the layer that joins it to a driver is made"""
    edges, at_node = wire_graph(elements, vias)
    best = {}
    queue = []
    for node in at_node:
        for pin, layer, rect in driver_pins:
            if node[0] == layer and inside(node[1], rect):
                best[node] = LAYER_LEVEL.get(layer, 1)
                heapq.heappush(queue, (best[node], node))
    levels = {}
    while queue:
        level, node = heapq.heappop(queue)
        if level > best.get(node, 99):
            continue
        for index in at_node[node]:
            kind, what, first, second, number = edges[index]
            layer = what if kind == "wire" else vias[what][1]
            reach = max(level, LAYER_LEVEL.get(layer, 9))
            levels[number] = min(levels.get(number, 99), reach)
            for other in (first, second):
                if reach < best.get(other, 99):
                    best[other] = reach
                    heapq.heappush(queue, (reach, other))
    return levels


def prune_net(name, routing, lifted_pins, remaining_pins, vias, widths):
    """The routing lines of a net without the branches to its lifted pins, and what was cut"""
    elements = [parse_element(line) for line in routing]
    edges, at_node = wire_graph(elements, vias)

    def attached(pins):
        nodes = set()
        for pin, layer, rect in pins:
            for node in at_node:
                if node[0] == layer and inside(node[1], rect):
                    nodes.add(node)
        return nodes

    keep = attached(remaining_pins)
    removed = set()
    for pin_name in sorted({pin for pin, layer, rect in lifted_pins}):
        shapes = [row for row in lifted_pins if row[0] == pin_name]
        start = attached(shapes)
        if not start:
            fail(f"{name}: no wire reaches {pin_name}")
        queue = list(start)
        while queue:
            node = queue.pop()
            if node in keep:
                continue
            live = [index for index in at_node[node] if index not in removed]
            if len(live) > 1:
                if node in start:
                    fail(f"{name}: the wire runs on through {pin_name}")
                continue
            for index in live:
                kind, what, first, second, number = edges[index]
                layer = what if kind == "wire" else vias[what][1]
                if layer in HELD_LAYERS:
                    continue
                removed.add(index)
                queue.append(second if first == node else first)

    # A wire of the net that runs on over a lifted pin on Metal2 would keep the new branch off it: it is cut there,
    # and its two ends are joined again by a bridge that the routing session makes round the pin
    bridges = []
    for pin, layer, rect in lifted_pins:
        guard = (rect[0] - BRIDGE_GUARD, rect[1] - BRIDGE_GUARD, rect[2] + BRIDGE_GUARD, rect[3] + BRIDGE_GUARD)
        for index, (kind, what, first, second, number) in enumerate(edges):
            if index in removed or kind != "wire" or what != "Metal2":
                continue
            (x1, y1), (x2, y2) = first[1], second[1]
            if max(x1, x2) < guard[0] or min(x1, x2) > guard[2] or max(y1, y2) < guard[1] or min(y1, y2) > guard[3]:
                continue
            removed.add(index)
            bridges.append((first, second))
    ends = set()
    for first, second in bridges:
        for node in (first, second):
            if any(index not in removed for index in at_node[node]) or node in keep:
                ends.add(node)
            else:
                ends.discard(node)
    bridge_ends = sorted(ends)

    # Nothing of the net may still touch a lifted pin
    for index, (kind, what, first, second, number) in enumerate(edges):
        if index in removed:
            continue
        for pin, layer, rect in lifted_pins:
            for node in (first, second):
                if node[0] == layer and inside(node[1], rect):
                    fail(f"{name}: the wire still touches {pin} after the cut")

    # Where a cut leaves a layer with vias alone at a point (a via onto Metal5 stays, as that mask is kept), a patch
    # keeps the layer's least area there
    patches = []
    for index in removed:
        kind, what, first, second, number = edges[index]
        if kind != "wire":
            continue
        for node in (first, second):
            live = [edges[other] for other in at_node[node] if other not in removed]
            if live and all(edge[0] == "via" for edge in live) and node[0] in PATCHES \
                    and not any(patch[0] == node for patch in patches):
                patches.append((node, PATCHES[node[0]]))

    # Routing lines again: untouched elements as they were, cut ones from their remaining edges
    live_nodes = set()
    for index, edge in enumerate(edges):
        if index not in removed:
            live_nodes.add(edge[2])
            live_nodes.add(edge[3])
    lines = []
    cut = collections.Counter()
    for number, (layer, points, via, rect) in enumerate(elements):
        own = [index for index, edge in enumerate(edges) if edge[4] == number]
        if not own:
            if rect is not None and (layer, points[0]) in live_nodes:
                lines.append(element_text(layer, points, None, rect))
            elif rect is not None:
                cut["patch"] += 1
            continue
        if not any(index in removed for index in own):
            lines.append(element_text(layer, points, via, rect))
            continue
        for index in own:
            kind, what, first, second, element = edges[index]
            if index in removed:
                cut[kind] += 1
                if kind == "wire":
                    cut["length"] += abs(first[1][0] - second[1][0]) + abs(first[1][1] - second[1][1])
                continue
            if kind == "wire":
                lines.append(element_text(layer, [first[1], second[1]], None, None))
            else:
                lines.append(element_text(layer, [points[-1]], via, None))
    for (layer, point), rect in patches:
        lines.append(element_text(layer, [point], None, rect))
        cut["patch added"] += 1
    return lines, cut, bridge_ends


def element_text(layer, points, via, rect):
    text = layer + " " + " ".join(f"( {x} {y} )" for x, y in points)
    if via:
        text += f" {via}"
    if rect is not None:
        text += " RECT ( " + " ".join(str(value) for value in rect) + " )"
    return text


def routing_block(elements):
    """Routing lines of a net entry from element texts"""
    out = []
    for number, text in enumerate(elements):
        lead = "      + ROUTED " if number == 0 else "      NEW "
        out.append(lead + text)
    return out


def rewrite(def_in, def_out, edit):
    """Copy a DEF, passing each NETS entry through edit(name, header, routing) -> (header, routing)"""
    with open(def_in) as source, open(def_out, "w") as target:
        in_nets = False
        block = []
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
                target.write(line)
                continue
            if in_nets and line.startswith("END NETS"):
                for name, header, routing in split_nets(block):
                    header, routing = edit(name, header, routing)
                    write_entry(target, header, routing)
                in_nets = False
                target.write(line)
                continue
            if in_nets:
                block.append(line)
            else:
                target.write(line)


def write_entry(target, header, routing):
    header = [line.rstrip("\n") for line in header]
    routing = [line.rstrip("\n").rstrip() for line in routing]
    if routing:
        header[-1] = header[-1].rstrip().rstrip(";").rstrip()
        routing[-1] = routing[-1].rstrip(";").rstrip() + " ;"
    else:
        if not header[-1].rstrip().endswith(";"):
            header[-1] = header[-1].rstrip() + " ;"
    for line in header + routing:
        target.write(line + "\n")


def element_lines(routing):
    return [re.sub(r"^\+ ROUTED\s+|^NEW\s+", "", line.strip()).rstrip(";").strip() for line in routing]


def command_prune(args):
    vias = read_vias(args.lef, args.def_in)
    lifted, remaining = read_pins(args.pins)
    report = []
    bridges = []
    seen = set()

    def edit(name, header, routing):
        if name not in lifted:
            return header, routing
        seen.add(name)
        if not routing:
            fail(f"{name}: a pin left a net with no wires")
        elements, cut, ends = prune_net(name, routing, lifted[name], remaining.get(name, []), vias, None)
        pins = sorted({pin for pin, layer, rect in lifted[name]})
        report.append(f"{name}\t{' '.join(pins)}\t{cut['wire']} wires, {cut['via']} vias, {cut['patch']} patches, "
                      f"{cut['length'] / 1000:.2f} um cut" + (f", {cut['patch added']} patches added" if cut['patch added'] else "")
                      + (f", bridged at {len(ends)} ends" if ends else ""))
        if ends and re.match(r"spare_\w+_low_\d+$", name):
            # Tie nets are routed whole again
            ends = []
        if ends:
            if len(ends) < 2:
                fail(f"{name}: a bridge needs two ends, found {len(ends)}")
            bridges.append((name, ends))
        return header, routing_block(elements)

    rewrite(args.def_in, args.def_out, edit)
    missing = set(lifted) - seen
    if missing:
        fail(f"nets not found: {' '.join(sorted(missing))}")
    with open(args.report, "w") as stream:
        stream.write("# Generated by eco/metal/wires.py prune: net, pins lifted off it, wiring cut\n")
        for line in report:
            stream.write(line + "\n")
    with open(args.bridges, "w") as stream:
        stream.write("# Generated by eco/metal/wires.py prune: net, layer and place of each end of a cut that a bridge joins\n")
        for name, ends in bridges:
            for layer, (x, y) in ends:
                stream.write(f"{name}\t{layer}\t{x}\t{y}\n")
    print(f"wires.py: cut the branches of {len(report)} nets")


TAP_LAYERS = ("Metal2", "Metal3", "Metal4")
# Most wire, in DEF units, that a net may have on its pins and still be routed to a pin rather than tapped
SHORT_NET = 20000


def read_widths(lef_paths):
    """Default wire width of each routing layer, in DEF units, and the database units of the technology"""
    widths = {}
    spacing = {}
    units = 1000
    layer = None
    for path in lef_paths:
        for line in open(path):
            match = re.match(r"\s*DATABASE MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
            if match and layer and layer not in widths:
                widths[layer] = float(match.group(1))
            match = re.match(r"\s*SPACING\s+([\d.]+)\s*;", line)
            if match and layer and layer not in spacing:
                spacing[layer] = float(match.group(1))
            if re.match(r"\s*END\s+" + re.escape(layer or "#") + r"\s*$", line):
                layer = None
    return ({name: round(value * units) for name, value in widths.items()},
            {name: round(value * units) for name, value in spacing.items()})


TAP_LAYER_COST = {"Metal4": 0, "Metal3": 5000, "Metal2": 20000}
OFF_ISLAND_COST = 500000
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
TAP_CLEARANCE = 400
TAP_END_DISTANCE = 1000


def tap_points(points, width):
    """Points along a wire, a track apart, clear of its ends"""
    (x1, y1), (x2, y2) = points
    length = abs(x2 - x1) + abs(y2 - y1)
    step = 480
    found = []
    for offset in range(TAP_END_DISTANCE, length - TAP_END_DISTANCE + 1, step):
        fraction = offset / length
        found.append((round(x1 + (x2 - x1) * fraction), round(y1 + (y2 - y1) * fraction)))
    return found


def tap_box(points, cx, cy, width):
    (x1, y1), (x2, y2) = points
    half = width // 2
    reach = 2 * width
    if y1 == y2:
        return (cx - reach, cy - half, cx + reach, cy + half)
    return (cx - half, cy - reach, cx + half, cy + reach)


def tap_clear(index, layer, box, name):
    """Room for the branch to land on the tap: no other net beside it, nor over it one layer up"""
    above = {"Metal2": "Metal3", "Metal3": "Metal4", "Metal4": None}[layer]
    if index.near(layer, box, TAP_CLEARANCE, own={name}):
        return False
    if above and index.near(above, box, TAP_CLEARANCE, own={name}):
        return False
    return True


CLUSTER_REACH = 200000


def clusters(pins, places):
    """Groups of pins each within reach of its first pin"""
    groups = []
    for inst, pin in sorted(pins, key=lambda item: places[item[0]]):
        for group in groups:
            first = places[group[0][0]]
            if abs(places[inst][0] - first[0]) + abs(places[inst][1] - first[1]) <= CLUSTER_REACH:
                group.append((inst, pin))
                break
        else:
            groups.append([(inst, pin)])
    return groups


def tap_cluster(name, new_pins, connections, elements, places, widths, vias, index, pin_shapes, taps, tap_rows):
    """Where one group of new pins meets the net: a tap on its wire, or its nearest old pin"""
    points = [places[inst] for inst, pin in new_pins]
    x = sum(point[0] for point in points) // len(points)
    y = sum(point[1] for point in points) // len(points)
    # Taps go on wires that reach the driver through their own layer or lower ones where they can: a branch on
    # a part that a higher layer joins to the driver would add its metal to the charge of that part's gates
    drivers = [row for row in pin_shapes.get(name, []) if row[0].split("/")[-1] in OUTPUT_PINS]
    levels = driver_levels(elements, vias, drivers)
    island = {number for number, (layer, element_points, via, rect) in enumerate(elements)
              if levels.get(number, 99) <= LAYER_LEVEL.get(layer, 0)}
    # Beyond the driver's part, a branch meets the net on Metal4 alone: its own Metal2 and Metal3 then join the
    # part's gates only once Metal4 is made, as a jumper would, and add nothing to their charge below it
    best = {True: None, False: None}
    crowded = {True: None, False: None}
    for number, (layer, element_points, via, rect) in enumerate(elements):
        if layer not in TAP_LAYERS or len(element_points) != 2 or rect is not None:
            continue
        safe = number in island or layer == "Metal4"
        for cx, cy in tap_points(element_points, widths[layer]) or [element_points[0]]:
            box = tap_box(element_points, cx, cy, widths[layer])
            distance = abs(cx - x) + abs(cy - y) + TAP_LAYER_COST[layer] + (0 if number in island else OFF_ISLAND_COST)
            if crowded[safe] is None or distance < crowded[safe][0]:
                crowded[safe] = (distance, number, layer, cx, cy)
            if not tap_clear(index, layer, box, name):
                continue
            if best[safe] is None or distance < best[safe][0]:
                best[safe] = (distance, number, layer, cx, cy)
    # Where no wire has room, the nearest point serves, and the report says so; a tap below Metal4 beyond the
    # driver's part is taken only where the net has no other
    room = best[True] is not None or (crowded[True] is None and best[False] is not None)
    best = best[True] or crowded[True] or best[False] or crowded[False]
    if best is None:
        # A net left with a few vias on its pins alone is routed to its nearest old pin, and those vias stay
        # out of the session
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for layer, element_points, via, rect in elements
                     for a, b in zip(element_points, element_points[1:]))
        old_pins = [(inst, pin) for inst, pin in connections if (inst, pin) not in new_pins and inst != "PIN"]
        if length > SHORT_NET or not old_pins:
            fail(f"{name}: no wire on {' '.join(TAP_LAYERS)} to tap")
        nearest = min(old_pins, key=lambda item: abs(places[item[0]][0] - x) + abs(places[item[0]][1] - y))
        tap_rows.append(f"pin\t{name}\t{nearest[0]}/{nearest[1]}\t\t\t\t\t"
                        + " ".join(f"{inst}/{pin}" for inst, pin in new_pins))
        taps.append((name, f"{nearest[0]}/{nearest[1]}", "pin", places[nearest[0]][0], places[nearest[0]][1],
                     abs(places[nearest[0]][0] - x) + abs(places[nearest[0]][1] - y)))
        return
    distance, number, layer, cx, cy = best
    tap = f"eco13_tap_{len(taps)}"
    box = tap_box(elements[number][1], cx, cy, widths[layer])
    # Groups that come to the same tap share one branch
    head = f"tap\t{name}\t{layer}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\t"
    for row, text in enumerate(tap_rows):
        if text.startswith(head):
            tap_rows[row] = text + " " + " ".join(f"{inst}/{pin}" for inst, pin in new_pins)
            return
    tap_rows.append(head + " ".join(f"{inst}/{pin}" for inst, pin in new_pins))
    where = ("" if room else " crowded") + ("" if number in island else " beyond the driver's part")
    taps.append((name, tap + where, layer, cx, cy, distance))


def command_taps(args):
    widths, spacing = read_widths(args.lef)
    vias = read_vias(args.lef, args.def_in)
    index = ShapeIndex(args.def_in, vias, widths)
    lifted, pin_shapes = read_pins(args.pins)
    new_nets = set()
    joined = collections.defaultdict(list)
    for line in open(args.patch):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net":
            new_nets.add(fields[1])
        elif fields[0] == "move" and fields[3] not in new_nets:
            joined[fields[3]].append((fields[1], fields[2]))

    places = {}
    lines = open(args.def_in).read().split("\n")
    section = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS")
    entries = split_nets([line + "\n" for line in lines[start + 1:end]])

    taps = []
    tap_rows = []
    for name, header, routing in entries:
        if name not in joined:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", "".join(line.split("+")[0] for line in header))
        elements = [parse_element(line) for line in routing]

        # New pins far apart take branches and taps of their own
        for cluster in clusters(joined[name], places):
            tap_cluster(name, cluster, connections, elements, places, widths, vias, index, pin_shapes, taps, tap_rows)

    with open(args.taps, "w") as stream:
        stream.write("# Generated by eco/metal/wires.py taps: how each existing net meets its new pins, on a box of its\n"
                     "# own wire (tap NET LAYER X1 Y1 X2 Y2 PINS) or at its nearest old pin (pin NET PIN - - - - PINS)\n")
        for row in tap_rows:
            stream.write(row + "\n")
    with open(args.report, "w") as stream:
        stream.write("# Generated by eco/metal/wires.py taps: net, where its branch meets it, distance from its new pins in um\n"
                     "# with the costs of layer and part, and the tap with its notes\n")
        for name, tap, layer, cx, cy, distance in taps:
            stream.write(f"{name}\t{layer}\t{cx / 1000:.3f}\t{cy / 1000:.3f}\t{distance / 1000:.1f}\t{tap}\n")
    print(f"wires.py: {len(taps)} existing nets take new pins")


def command_splice(args):
    plan = []
    for line in open(args.nets):
        if line.strip() and not line.startswith("#"):
            kind, name, session = line.rstrip("\n").split("\t")
            if kind not in ("new", "whole", "branch"):
                fail(f"cannot read '{line.strip()}' in {args.nets}")
            plan.append((kind, name, session))
    sessions = {session for kind, name, session in plan}
    routed = {}
    with open(args.routed) as stream:
        in_nets = False
        block = []
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                break
            if in_nets:
                block.append(line)
    for name, header, routing in split_nets(block):
        if name in sessions:
            routed[name] = element_lines(routing)
    # A tie net left with its tie cell alone has nothing to route
    lone = {session for kind, name, session in plan if kind == "whole" and not routed.get(session)}
    for session in lone:
        routed[session] = []
    missing = [session for session in sorted(sessions) if not routed.get(session) and session not in lone]
    if missing:
        fail(f"no wiring in {args.routed} for {' '.join(missing)}")
    layers = collections.Counter()
    for session in sessions:
        for text in routed[session]:
            layers[text.split()[0]] += 1
    held = [layer for layer in layers if layer in HELD_LAYERS]
    if held:
        fail(f"the session routed on {' '.join(held)}")

    changes = collections.defaultdict(list)
    for kind, name, session in plan:
        changes[name].append((kind, session))
    seen = set()

    def edit(name, header, routing):
        if name not in changes:
            return header, routing
        seen.add(name)
        kinds = {kind for kind, session in changes[name]}
        if kinds & {"new", "whole"} and len(changes[name]) > 1:
            fail(f"{name} is both routed whole and in parts")
        elements = [] if kinds & {"new", "whole"} else element_lines(routing)
        for kind, session in changes[name]:
            elements += routed[session]
        return header, routing_block(elements)

    rewrite(args.def_in, args.def_out, edit)
    if seen != set(changes):
        fail(f"nets not in {args.def_in}: {' '.join(sorted(set(changes) - seen))}")
    print(f"wires.py: spliced {len(plan)} routes into {len(changes)} nets; elements by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prune = commands.add_parser("prune")
    prune.add_argument("--def-in", required=True)
    prune.add_argument("--def-out", required=True)
    prune.add_argument("--pins", required=True)
    prune.add_argument("--lef", nargs="+", required=True)
    prune.add_argument("--report", required=True)
    prune.add_argument("--bridges", required=True)
    held = commands.add_parser("taps")
    held.add_argument("--def-in", required=True)
    held.add_argument("--patch", required=True)
    held.add_argument("--lef", nargs="+", required=True)
    held.add_argument("--taps", required=True)
    held.add_argument("--report", required=True)
    held.add_argument("--pins", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--def-in", required=True)
    splice.add_argument("--def-out", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    args = parser.parse_args()
    if args.command == "prune":
        command_prune(args)
    elif args.command == "taps":
        command_taps(args)
    else:
        command_splice(args)


if __name__ == "__main__":
    main()
