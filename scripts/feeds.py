#!/usr/bin/env python3
"""Long feeds between the units: lengths and delays estimated from the floorplan, and beside them the placed ones."""

import argparse
import fnmatch
import heapq
import math
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef"
CELL_LEF = f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF = f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
CELL_LIB = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"

REPEATERS = ("sg13g2_buf_4", "sg13g2_buf_8")
HORIZONTAL_OPEN = "Metal3"
HORIZONTAL_OVER = "Metal5"
VERTICAL = "Metal4"

UNIT = re.compile(r"^(gen_stream\[(\d+)\]\.u_[a-z]+|u_[a-z_]+)\.")
WRITER = re.compile(r"^gen_stream\[(\d+)\]\.u_writer$")
INGRESS = re.compile(r"^gen_stream\[(\d+)\]\.u_ingress$")
ENTRY_CROSSING = "gen_stream[*].u_ingress.u_fifo.entry_q"

# Clock, scan and reset pins carry no feed
QUIET_PINS = {"CLK", "SCD", "SCE", "RESET_B", "SET_B", "A_CLK", "A_BIST_CLK"}

# Feed classes: name, registers that start a feed, units it may pass through, units it ends in, which end
# names the stream
FEEDS = (
    ("read port", r"gen_stream\[\d+\]\.u_ingress\.u_fifo\.(entry_q|read_select_q)\[", r"gen_stream\[\d+\]\.u_ingress",
     r"u_filter", "source"),
    ("decision", r"u_filter\.dec_(valid|rule)_q\[", r"u_filter", r"gen_stream\[\d+\]\.u_writer", "sink"),
    ("heads", r"gen_stream\[\d+\]\.u_writer\.(entry_|header_ptr|commit_ptr|read_done_q)", r"gen_stream\[\d+\]\.u_writer",
     r"u_drain", "source"),
    ("reads", r"gen_stream\[\d+\]\.u_writer\.(capture|kind_capture|last_capture|emit_header)",
     r"gen_stream\[\d+\]\.u_writer", r"u_drain", "source"),
    ("time", r"u_time\.", r"u_time", r"gen_stream\[\d+\]\.u_writer", "sink"),
    ("rules", r"u_regs\.", r"u_regs", r"u_filter", None),
)
SRAM_READ = re.compile(r"^gen_stream\[\d+\]\.u_writer\.capture\[")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


# Libraries

def read_lef(path, macros):
    name = pin = None
    for line in open(need(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "pins": {}}
        elif name and not pin and words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
            macros[name]["pins"][pin] = {"direction": None, "rect": None}
        elif pin and words[0] == "DIRECTION":
            macros[name]["pins"][pin]["direction"] = words[1]
        elif pin and words[0] == "RECT" and macros[name]["pins"][pin]["rect"] is None:
            macros[name]["pins"][pin]["rect"] = tuple(float(word) for word in words[1:5])
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None


class Table:
    def __init__(self, index_1, index_2, values):
        self.slews, self.loads, self.values = index_1, index_2, values

    @staticmethod
    def bracket(axis, value):
        i = max(0, min(len(axis) - 2, next((k - 1 for k, a in enumerate(axis) if a > value), len(axis) - 2)))
        return i, (value - axis[i]) / (axis[i + 1] - axis[i])

    def __call__(self, slew, load):
        i, u = self.bracket(self.slews, slew)
        j, v = self.bracket(self.loads, load)
        row = [self.values[i][j] * (1 - v) + self.values[i][j + 1] * v,
               self.values[i + 1][j] * (1 - v) + self.values[i + 1][j + 1] * v]
        return row[0] * (1 - u) + row[1] * u


class Buffer:
    def __init__(self, text, name):
        start = text.find(f"cell ({name})")
        if start < 0:
            raise Failure(f"no {name} in {CELL_LIB}")
        end = text.find("\n  cell (", start + 1)
        block = text[start:end if end > 0 else len(text)]
        pin = re.search(r"pin \(A\) \{[^}]*?\bcapacitance : ([\d.eE+-]+);", block)
        if not pin:
            raise Failure(f"no input capacitance of {name} in {CELL_LIB}")
        self.name, self.input_cap = name, float(pin.group(1))
        self.tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \((.*?)\);',
                              block, re.S)
            if not found:
                raise Failure(f"no {kind} table of {name} in {CELL_LIB}")
            numbers = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(3))]
            self.tables[kind] = Table([float(x) for x in found.group(1).split(",")],
                                      [float(x) for x in found.group(2).split(",")], numbers)

    def delay(self, slew, load):
        return (self.tables["cell_rise"](slew, load) + self.tables["cell_fall"](slew, load)) / 2

    def slew(self, slew, load):
        return (self.tables["rise_transition"](slew, load) + self.tables["fall_transition"](slew, load)) / 2


def read_rc(path):
    """Slow-corner r and c per um of each layer, as the flow prices global routes."""
    text = open(need(path)).read()
    listing = re.search(r"foreach \{layer resistance capacitance\} \{(.*?)\} \{", text, re.S)
    factor = re.search(r"-corner slow -layer \$layer -resistance \$resistance -capacitance "
                       r"\[expr \{\$capacitance \* ([\d.]+)\}\]", text)
    if not listing or not factor:
        raise Failure(f"no slow layer RC in {path}")
    words = listing.group(1).split()
    rc = {words[k]: (float(words[k + 1]), float(words[k + 2]) * float(factor.group(1)))
          for k in range(0, len(words) - 2, 3)}
    for layer in (HORIZONTAL_OPEN, HORIZONTAL_OVER, VERTICAL):
        if layer not in rc:
            raise Failure(f"no slow RC of {layer} in {path}")
    return rc, float(factor.group(1))


def read_budgets(sdc, crossings):
    """The core_clk period and the bound on the FIFO entries into core_clk."""
    texts = [open(need(sdc)).read()]
    for name in re.findall(r"^\s*source\s.*?([\w.]+\.sdc)\b", texts[0], re.M):
        texts.append(open(need(os.path.join(os.path.dirname(sdc), name))).read())
    text = "\n".join(texts)
    core = re.search(r"^set core_period ([\d.]+)", text, re.M)
    clock = re.search(r"^create_clock -name core_clk -period \$core_period", text, re.M)
    bound = re.search(r"^set_max_delay \$(\w+) -ignore_clock_latency -from \[get_cells \*\$\{s\}u_fifo\$\{s\}entry_q\*\]"
                      r" -to \[get_clocks core_clk\]", text, re.M)
    if not core or not clock or not bound:
        raise Failure(f"no core_clk period or FIFO entry bound in {sdc}")
    value = re.search(rf"^set {bound.group(1)} ([\d.]+)", text, re.M)
    if not value:
        raise Failure(f"no value of {bound.group(1)} in {sdc}")
    entries = tomllib.load(open(need(crossings), "rb")).get("crossing", [])
    if not any(entry.get("scheme") == "qualified" and ENTRY_CROSSING in entry.get("from", []) for entry in entries):
        raise Failure(f"{crossings} has no qualified crossing from {ENTRY_CROSSING}")
    return float(core.group(1)), float(value.group(1))


# Designs

class Design:
    def __init__(self, macros):
        self.macros = macros
        self.cells = {}
        self.raw = {}
        self.pins = defaultdict(dict)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.place = {}
        self.orient = {}
        self.ports = {}

    def connect(self, instance, pin, net):
        cell = self.cells[instance]
        info = self.macros[cell]["pins"].get(pin)
        if info is None:
            raise Failure(f"{cell} has no pin {pin} ({instance})")
        self.pins[instance][pin] = net
        if info["direction"] == "OUTPUT":
            self.drivers[net].append((instance, pin))
        else:
            self.loads[net].append((instance, pin))

    def sequential(self, instance):
        cell = self.cells[instance]
        return cell.startswith("RM_") or "CLK" in self.macros[cell]["pins"] or re.search(r"_dl[lh]", cell)

    def outputs(self, instance):
        cell = self.macros[self.cells[instance]]
        return [net for pin, net in self.pins[instance].items()
                if cell["pins"][pin]["direction"] == "OUTPUT" and pin != "GCLK"]

    def inputs(self, instance):
        cell = self.macros[self.cells[instance]]
        return [net for pin, net in self.pins[instance].items()
                if cell["pins"][pin]["direction"] != "OUTPUT" and pin not in QUIET_PINS]


def read_netlist(path, macros):
    design = Design(macros)
    text = open(need(path)).read()
    head = re.search(r"^module\s+\w+\s*\(.*?\);", text, re.M | re.S)
    if not head:
        raise Failure(f"no module in {path}")
    for statement in text[head.end():].split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement == "endmodule":
            break
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) not in macros:
            raise Failure(f"unparsed netlist statement in {path}: {statement[:80]}")
        cell, instance = match.group(1), plain(match.group(2))
        design.cells[instance] = cell
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S):
            if value.startswith("{"):
                items = [item.strip() for item in value.strip("{}").split(",")]
                for k, item in enumerate(items):
                    if "'" not in item:
                        design.connect(instance, f"{pin}[{len(items) - 1 - k}]", re.sub(r"\s", "", plain(item)))
            elif value and "'" not in value:
                design.connect(instance, pin, re.sub(r"\s", "", plain(value)))
    if not design.cells:
        raise Failure(f"no instances in {path}")
    return design


def sections(path):
    text = open(need(path)).read()
    found = {}
    for name in ("REGIONS", "COMPONENTS", "PINS", "NETS", "GROUPS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or not found["COMPONENTS"]:
        raise Failure(f"{path} has no units or no components")
    return found, float(units.group(1))


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path, macros, nets=True):
    found, scale = sections(path)
    design = Design(macros)
    for words in statements(found["COMPONENTS"]):
        instance = plain(words[0])
        if words[1] not in macros:
            raise Failure(f"unknown cell {words[1]} of {instance} in {path}")
        design.cells[instance] = words[1]
        design.raw[instance] = words[0]
        if "PLACED" in words or "FIXED" in words:
            k = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            design.place[instance] = (float(words[k + 2]) / scale, float(words[k + 3]) / scale)
            design.orient[instance] = words[k + 5]
    for words in statements(found["PINS"]):
        status = [k for k, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if status:
            k = status[-1]
            design.ports[plain(words[0])] = (float(words[k + 2]) / scale, float(words[k + 3]) / scale)
    if nets:
        for statement in found["NETS"].split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            net = plain(statement[1:].split()[0])
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                if instance != "PIN":
                    design.connect(plain(instance), plain(pin), net)
    design.regions = {}
    for words in statements(found["REGIONS"]):
        numbers = [float(word) / scale for word in words[1:] if re.fullmatch(r"-?\d+", word)]
        boxes = [tuple(numbers[k:k + 4]) for k in range(0, len(numbers) - 3, 4)]
        design.regions[words[0]] = boxes
    design.fence = {}
    for words in statements(found["GROUPS"]):
        if "REGION" not in words:
            continue
        region = words[words.index("REGION") + 1]
        for member in words[1:words.index("+") if "+" in words else len(words)]:
            member = plain(member)
            if "*" in member or "?" in member:
                for instance in fnmatch.filter(design.cells, member):
                    design.fence.setdefault(instance, region)
            else:
                design.fence.setdefault(member, region)
    return design


# Geometry

def centre(boxes):
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    return (sum((b[0] + b[2]) / 2 * (b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / area,
            sum((b[1] + b[3]) / 2 * (b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / area)


class Floor:
    """SRAMs, their channels and pins, and the route of a wire around them."""

    def __init__(self, design):
        self.blocks = {}
        self.pin_edge = {}
        self.channel = {}
        for instance, cell in design.cells.items():
            if not cell.startswith("RM_"):
                continue
            match = re.match(r"gen_stream\[(\d+)\]\.", instance)
            if not match or instance not in design.place:
                raise Failure(f"SRAM {instance} is unplaced or outside a stream")
            width, height = design.macros[cell]["size"]
            x, y = design.place[instance]
            flipped = design.orient[instance] in ("FS", "S")
            stream = int(match.group(1))
            self.blocks[stream] = (x, y, x + width, y + height)
            self.pin_edge[stream] = []
            for pin, info in design.macros[cell]["pins"].items():
                if pin.startswith("A_DOUT") and info["rect"]:
                    px = (info["rect"][0] + info["rect"][2]) / 2
                    edge = 0.0 if info["rect"][1] < height / 2 else height
                    self.pin_edge[stream].append((x + px, y + (height - edge if flipped else edge)))
            if not self.pin_edge[stream]:
                raise Failure(f"no data-out pins on {cell}")
        if not self.blocks:
            raise Failure("no SRAMs in the floorplan")
        for stream, (x0, y0, x1, y1) in self.blocks.items():
            facing_up = sum(p[1] for p in self.pin_edge[stream]) / len(self.pin_edge[stream]) > (y0 + y1) / 2
            others = [b for s, b in self.blocks.items() if s != stream and b[0] < x1 and b[2] > x0]
            if facing_up:
                top = min([b[1] for b in others if b[1] >= y1], default=None)
                if top is None:
                    raise Failure(f"SRAM of stream {stream} faces no channel")
                self.channel[stream] = (x0, y1, x1, top)
            else:
                bottom = max([b[3] for b in others if b[3] <= y0], default=None)
                if bottom is None:
                    raise Failure(f"SRAM of stream {stream} faces no channel")
                self.channel[stream] = (x0, bottom, x1, y0)
        self.cache = {}
        xs = sorted({v for b in self.blocks.values() for v in (b[0], b[2])})
        ys = sorted({v for b in self.blocks.values() for v in (b[1], b[3])})
        self.grid = (xs, ys)

    def vertical_free(self, x, y0, y1):
        low, high = min(y0, y1), max(y0, y1)
        return not any(b[0] < x < b[2] and low < b[3] and high > b[1] for b in self.blocks.values())

    def horizontal(self, y, x0, x1):
        low, high = min(x0, x1), max(x0, x1)
        over = sum(max(0.0, min(high, b[2]) - max(low, b[0])) for b in self.blocks.values() if b[1] < y < b[3])
        return {HORIZONTAL_OVER: over, HORIZONTAL_OPEN: high - low - over}

    def route(self, p, q):
        """Length and layer lengths of the shortest wire whose north-south runs stay off the SRAMs."""
        key = (round(p[0], 1), round(p[1], 1), round(q[0], 1), round(q[1], 1))
        if key in self.cache:
            return self.cache[key]
        shapes = []
        if self.vertical_free(p[0], p[1], q[1]):
            shapes.append(self.horizontal(q[1], p[0], q[0]))
        if self.vertical_free(q[0], p[1], q[1]):
            shapes.append(self.horizontal(p[1], p[0], q[0]))
        if shapes:
            layers = min(shapes, key=lambda s: s[HORIZONTAL_OPEN])
            layers[VERTICAL] = abs(p[1] - q[1])
            result = (abs(p[0] - q[0]) + abs(p[1] - q[1]), layers)
        else:
            result = self.detour(p, q)
        self.cache[key] = result
        return result

    def detour(self, p, q):
        xs = sorted(set(self.grid[0]) | {p[0], q[0]})
        ys = sorted(set(self.grid[1]) | {p[1], q[1]})
        start, goal = (xs.index(p[0]), ys.index(p[1])), (xs.index(q[0]), ys.index(q[1]))
        best = {start: 0.0}
        came = {}
        queue = [(0.0, start)]
        while queue:
            cost, node = heapq.heappop(queue)
            if node == goal:
                break
            if cost > best[node]:
                continue
            i, j = node
            for di, dj in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                a, b = i + di, j + dj
                if not (0 <= a < len(xs) and 0 <= b < len(ys)):
                    continue
                if dj and not self.vertical_free(xs[i], ys[j], ys[b]):
                    continue
                step = abs(xs[a] - xs[i]) + abs(ys[b] - ys[j])
                if cost + step < best.get((a, b), math.inf) - 1e-9:
                    best[(a, b)] = cost + step
                    came[(a, b)] = node
                    heapq.heappush(queue, (cost + step, (a, b)))
        if goal not in best:
            raise Failure(f"no route from {p} to {q}")
        layers = {HORIZONTAL_OPEN: 0.0, HORIZONTAL_OVER: 0.0, VERTICAL: 0.0}
        node = goal
        while node != start:
            back = came[node]
            if back[1] == node[1]:
                for layer, length in self.horizontal(ys[node[1]], xs[back[0]], xs[node[0]]).items():
                    layers[layer] += length
            else:
                layers[VERTICAL] += abs(ys[node[1]] - ys[back[1]])
            node = back
        return best[goal], layers


def repeated(length, layers, rc, buffers):
    """Delay in ns of the wire cut into equal stages, each driven by one repeater, the repeater and their count."""
    if length <= 0:
        return 0.0, "-", 0
    r = sum(rc[layer][0] * part for layer, part in layers.items()) / length
    c = sum(rc[layer][1] * part for layer, part in layers.items()) / length
    best = None
    for buffer in buffers:
        for stages in range(1, 400):
            piece = length / stages
            slew = 0.1
            for _ in range(50):
                load = c * piece + buffer.input_cap
                cell = buffer.delay(slew, load)
                wire = r * piece * (c * piece / 2 + buffer.input_cap)
                following = math.hypot(buffer.slew(slew, load), math.log(9) * wire)
                if abs(following - slew) < 1e-5:
                    break
                slew = following
            total = stages * (cell + wire)
            if best is None or total < best[0] - 1e-9:
                best = (total, buffer.name, stages)
            if stages > 1 and total > best[0] * 1.5:
                break
    return best


# Feeds

class Feed:
    def __init__(self, name, stream):
        self.name, self.stream = name, stream
        self.links = defaultdict(set)
        self.entries = set()
        self.nets = set()
        self.budget = math.inf


def trace(design, core, bound):
    """The feeds of each class by stream: their registers, the sink cells each reaches, the nets in between."""
    feeds = {}
    for name, start, through, sink, named in FEEDS:
        start_re, through_re, sink_re = re.compile(start), re.compile(rf"^{through}$"), re.compile(rf"^{sink}$")

        def passes(instance):
            unit = unit_of(instance)
            return not design.sequential(instance) and (unit is None or through_re.match(unit))

        def ends(instance):
            unit = unit_of(instance)
            return unit is not None and sink_re.match(unit)

        # Cells from which a sink can be reached
        useful = set()
        frontier = [net for net, loads in design.loads.items()
                    if any(ends(i) and p not in QUIET_PINS for i, p in loads)]
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            for instance, _ in design.drivers.get(net, ()):
                if instance in useful or ends(instance):
                    continue
                useful.add(instance)
                if passes(instance):
                    for source in design.inputs(instance):
                        if source not in seen:
                            seen.add(source)
                            frontier.append(source)

        starts = sorted(i for i in useful if design.sequential(i) and start_re.match(i)
                        and not design.cells[i].startswith("RM_"))
        for register in starts:
            reach = {}

            def walk(net):
                if net in reach:
                    return reach[net]
                reach[net] = set()
                keys = set()
                for instance, pin in design.loads.get(net, ()):
                    if pin in QUIET_PINS:
                        continue
                    if ends(instance):
                        owner = instance if named == "sink" else register
                        stream = UNIT.match(owner).group(2) if named else None
                        feed = feeds.setdefault((name, stream), Feed(name, stream))
                        feed.links[register].add(instance)
                        feed.entries.add((net, instance, pin))
                        feed.budget = min(feed.budget, bound if ".u_fifo.entry_q[" in register else core)
                        keys.add((name, stream))
                    elif instance in useful and passes(instance):
                        for out in design.outputs(instance):
                            keys |= walk(out)
                reach[net] = keys
                return keys

            for net in design.outputs(register):
                walk(net)
            for net, keys in reach.items():
                for key in keys:
                    feeds[key].nets.add(net)
        if not any(key[0] == name for key in feeds):
            raise Failure(f"feed class {name} finds no nets from {start} into {sink}")
    return feeds


def width(design, feed):
    """Bits entering the sink unit, counting a bit once through buffers and inverters."""
    roots = set()
    for net, _, _ in feed.entries:
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = design.drivers.get(net, ())
            if len(drivers) != 1:
                break
            instance = drivers[0][0]
            if not re.fullmatch(r"sg13g2_(buf|inv)_\d+", design.cells[instance]):
                break
            net = design.inputs(instance)[0]
        roots.add(net)
    return len(roots)


def planned_places(design, floor, netlist):
    """Floorplan place of a cell: its fence's centre, an ingress level with its own pins, a writer at its channel."""
    centres = {region: centre(boxes) for region, boxes in design.regions.items()}
    if not centres:
        raise Failure("the floorplan has no fences")
    own_pins = defaultdict(list)
    for port, point in design.ports.items():
        units = {unit_of(i) for i, p in netlist.loads.get(port, ()) if p not in QUIET_PINS}
        if len(units) == 1 and None not in units:
            own_pins[units.pop()].append(point)

    def place(instance, sram_read=False):
        unit = unit_of(instance)
        writer = WRITER.match(unit or "")
        if writer:
            stream = int(writer.group(1))
            if stream not in floor.channel:
                raise Failure(f"no SRAM channel for {instance}")
            if sram_read:
                return floor.pin_edge[stream]
            c = floor.channel[stream]
            return [((c[0] + c[2]) / 2, (c[1] + c[3]) / 2)]
        region = design.fence.get(instance)
        if region is None:
            return []
        x, y = centres[region]
        # An ingress shares its band with three others and the filter, and stands beside its own receive pins
        if INGRESS.match(unit or "") and own_pins[unit]:
            low = min(b[1] for b in design.regions[region])
            high = max(b[3] for b in design.regions[region])
            y = min(high, max(low, sum(p[1] for p in own_pins[unit]) / len(own_pins[unit])))
        return [(x, y)]
    return place


def estimate(feed, place, floor, floorplan):
    longest = (0.0, None, None)
    loose = set()
    for register, sinks in feed.links.items():
        from_places = place(register, bool(SRAM_READ.match(register)))
        if not from_places:
            raise Failure(f"{feed.name} {feed.stream}: {register} ({unit_of(register)}) stands in no fence")
        for sink in sinks:
            to_places = place(sink)
            if not to_places:
                loose.add(sink)
                continue
            for p in from_places:
                for q in to_places:
                    length, layers = floor.route(p, q)
                    if length > longest[0] or longest[1] is None:
                        longest = (length, layers, (register, sink))
    if longest[1] is None:
        units = sorted({unit_of(s) for s in loose})
        raise Failure(f"{feed.name} {feed.stream}: no sink of {' '.join(units)} stands in a fence")
    register, sink = longest[2]
    return {"length": longest[0], "layers": longest[1], "from": where(register, floorplan),
            "to": where(sink, floorplan), "loose": len(loose)}


def same_floor(floorplan, floor, layout, placed_floor, path):
    """The placed DEF must carry the floorplan's SRAMs and fences, or the comparison is of two floorplans."""
    moved = [s for s in floor.blocks if any(abs(a - b) > 0.01 for a, b in zip(floor.blocks[s],
                                                                             placed_floor.blocks.get(s, ())))
             or s not in placed_floor.blocks]
    if moved:
        raise Failure(f"{path} is not of this floorplan: the SRAM of stream {moved[0]} stands elsewhere")
    for region, boxes in floorplan.regions.items():
        if layout.regions.get(region) != boxes:
            raise Failure(f"{path} is not of this floorplan: fence {region} differs")


def dated(path, name=None):
    return f"{name or path} ({time.strftime('%Y-%m-%d %H:%M', time.gmtime(os.path.getmtime(path)))} UTC)"


def where(instance, design):
    unit = unit_of(instance)
    if WRITER.match(unit):
        return f"{unit} (channel)"
    region = design.fence.get(instance)
    return f"{unit} ({region})" if region else f"{unit} (free)"


def centre_of(design, instance):
    x, y = design.place[instance]
    width, height = design.macros[design.cells[instance]]["size"]
    if design.orient.get(instance) in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def measure(feed, design, floor):
    """Placed span from each register to the farthest sink it reaches, and the longest net between the units."""
    missing = [i for i in list(feed.links) + [s for sinks in feed.links.values() for s in sinks] if i not in design.place]
    if missing:
        raise Failure(f"{feed.name} {feed.stream}: {missing[0]} is not placed")
    span = (0.0, None)
    for register, sinks in feed.links.items():
        p = centre_of(design, register)
        for sink in sinks:
            length, layers = floor.route(p, centre_of(design, sink))
            if length > span[0] or span[1] is None:
                span = (length, layers)
    source_units = {unit_of(r) for r in feed.links}
    longest = (0.0, "-", "-")
    for net in feed.nets:
        drivers = design.drivers.get(net, ())
        if len(drivers) != 1:
            raise Failure(f"net {net} of {feed.name} {feed.stream} has {len(drivers)} drivers")
        instance, _ = drivers[0]
        loads = [i for i, p in design.loads.get(net, ()) if p not in QUIET_PINS]
        if unit_of(instance) in source_units and all(unit_of(i) == unit_of(instance) for i in loads):
            continue
        p = centre_of(design, instance)
        far = max(abs(p[0] - q[0]) + abs(p[1] - q[1]) for q in (centre_of(design, i) for i in loads))
        if far > longest[0]:
            longest = (far, design.cells[instance].replace("sg13g2_", ""), net)
    return span, longest


# Timing

def run_sta(feeds, design, def_path, sdc, rc, propagated, command, threads, work):
    lines = [f"read_lef {need(TECH_LEF)}", f"read_lef {need(CELL_LEF)}", f"read_lef {need(SRAM_LEF)}",
             f"read_liberty {need(CELL_LIB)}", f"read_liberty {need(SRAM_LIB)}", f"read_def {def_path}"]
    for layer, (r, c) in sorted(rc.items()):
        lines.append(f"set_layer_rc -layer {layer} -resistance {r:.6g} -capacitance {c:.6g}")
    lines.append(f"set_wire_rc -signal -layers {{{HORIZONTAL_OPEN} {VERTICAL}}}")
    lines.append(f"set_wire_rc -clock -layers {{{HORIZONTAL_OPEN} {VERTICAL}}}")
    lines.append("estimate_parasitics -placement")
    if propagated:
        lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {sdc}")
    if propagated:
        lines.append("set_propagated_clock [all_clocks]")
        lines.append("estimate_parasitics -placement")
    lines.append("""proc feed_slack {key registers pins} {
  set paths [find_timing_paths -from [get_cells $registers] -through [get_pins $pins] -path_delay max \\
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { puts "FEED $key none"; return }
  set path [lindex $paths 0]
  puts "FEED $key [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}""")
    for key, feed in sorted(feeds.items(), key=lambda item: order(item[0])):
        pins = sorted(design.raw[instance] + "/" + pin for _, instance, pin in feed.entries)
        registers = sorted(design.raw[register] for register in feed.links)
        tag = f"{feed.name.replace(' ', '_')}:{feed.stream}"
        lines.append(f"feed_slack {tag} {{{' '.join(registers)}}} {{{' '.join(pins)}}}")
    script = os.path.join(work, "feeds_sta.tcl")
    log = os.path.join(work, "feeds_sta.log")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(log, "w") as stream:
        result = subprocess.run(command.split() + ["-exit", "-no_splash", "-threads", str(threads), script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        stream.write(result.stdout)
    if result.returncode != 0:
        raise Failure(f"timing run failed ({result.returncode}), see {log}")
    slacks = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["FEED"]:
            name, stream = words[1].rsplit(":", 1)
            if words[2] == "none":
                raise Failure(f"timing finds no constrained path through {name} {stream}")
            slacks[(name.replace("_", " "), None if stream == "None" else stream)] = (float(words[2]), words[3], words[4])
    if len(slacks) != len(feeds):
        raise Failure(f"timing reported {len(slacks)} of {len(feeds)} feeds, see {log}")
    return slacks, log


# Report

def order(key):
    names = [feed[0] for feed in FEEDS]
    return names.index(key[0]), int(key[1]) if key[1] is not None else -1


def layer_text(layers):
    short = {HORIZONTAL_OPEN: "h3", HORIZONTAL_OVER: "h5", VERTICAL: "v4"}
    return " ".join(f"{short[k]} {layers.get(k, 0):.0f}" for k in (HORIZONTAL_OPEN, HORIZONTAL_OVER, VERTICAL))


def table(header, rows):
    widths = [max(len(str(r[k])) for r in [header] + rows) for k in range(len(header))]
    text = ["  ".join(str(cell).ljust(widths[k]) if k < 3 else str(cell).rjust(widths[k])
                      for k, cell in enumerate(row)).rstrip() for row in [header] + rows]
    text.insert(1, "-" * len(text[0]))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="floorplan DEF with the fences")
    parser.add_argument("--netlist", required=True, help="netlist that the floorplan was made of")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--crossings", default="signoff/harrisite_tap_metal_eco.toml")
    parser.add_argument("--rc", default="flow/lowpower.tcl", help="settings with the slow layer RC")
    parser.add_argument("--placed", help="placed DEF to compare with the estimate")
    parser.add_argument("--sta", action="store_true", help="worst slack of each feed on the placed DEF")
    parser.add_argument("--clocks", choices=("ideal", "propagated"), default="ideal")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        report(args)
    except Failure as error:
        print(f"feeds: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


def report(args):
    if args.sta and not args.placed:
        raise Failure("--sta needs --placed")
    for path in (args.floorplan, args.netlist, args.sdc, args.crossings, args.rc, args.placed or args.floorplan):
        need(path)
    macros = {}
    for path in (TECH_LEF, CELL_LEF, SRAM_LEF):
        read_lef(path, macros)
    library = open(need(CELL_LIB)).read()
    buffers = [Buffer(library, name) for name in REPEATERS]
    rc, factor = read_rc(args.rc)
    core, bound = read_budgets(args.sdc, args.crossings)

    # Estimate
    netlist = read_netlist(args.netlist, macros)
    floorplan = read_def(args.floorplan, macros, nets=False)
    floor = Floor(floorplan)
    feeds = trace(netlist, core, bound)
    for name, *_, named in FEEDS:
        missing = sorted(set(floor.blocks) - {int(k[1]) for k in feeds if k[0] == name}) if named else []
        if missing:
            raise Failure(f"feed class {name} finds no nets of stream {missing[0]}")
    place = planned_places(floorplan, floor, netlist)
    planned = {key: estimate(feed, place, floor, floorplan) for key, feed in feeds.items()}

    # Placement and its timing
    placed = slacks = None
    sources = f"{dated(args.floorplan)} and {dated(args.netlist)}"
    if args.placed:
        # The timing reads a copy, so that both see the same layout while the flow may write a new one
        work = os.path.dirname(os.path.abspath(args.output))
        layout_path = os.path.join(work, "feeds_placed.def") if args.sta else args.placed
        if args.sta:
            shutil.copy2(args.placed, layout_path)
        try:
            sources = f"{dated(args.floorplan)}, {dated(args.netlist)} and {dated(layout_path, args.placed)}"
            layout = read_def(layout_path, macros)
            placed_floor = Floor(layout)
            same_floor(floorplan, floor, layout, placed_floor, args.placed)
            placed_feeds = trace(layout, core, bound)
            lost = sorted(set(feeds) - set(placed_feeds), key=order)
            if lost:
                raise Failure(f"{args.placed} has no feed {' '.join(f'{n} {s}' for n, s in lost)}")
            placed = {key: measure(placed_feeds[key], layout, placed_floor) for key in feeds}
            if args.sta:
                slacks, log = run_sta(placed_feeds, layout, layout_path, args.sdc, rc, args.clocks == "propagated",
                                      args.openroad, args.threads, work)
        finally:
            if args.sta:
                os.remove(layout_path)

    short = ", ".join(name.replace("sg13g2_", "") for name in REPEATERS)
    lines = [f"Long feeds between the units, written by scripts/feeds.py from {sources}",
             "Model: Manhattan length from the source's place (its fence's centre, an ingress level with its own "
             "pins, a writer at its SRAM's channel centre, an SRAM read at its farthest data-out pin) to the farthest "
             f"sink's, north-south on {VERTICAL} off the SRAMs, east-west on {HORIZONTAL_OVER} over them and "
             f"{HORIZONTAL_OPEN} elsewhere. Delay: that wire in equal stages of the faster of {short} at its best "
             "count, cell delay and slew from the slow Liberty, Elmore wire delay at the slow RC of "
             f"{args.rc} (capacitance x{factor:g}).",
             f"Budget: core_clk period {core:.3f} ns. A read port also carries the FIFO entries (entry_q), a qualified "
             f"crossing bounded at {bound:.3f} ns without clock latency, so it is held to that bound.",
             "Width: the feed's source registers (regs) and the signals entering the sink unit, counted once "
             "through buffers and inverters (wires)."]
    if placed:
        lines.append("Placed: span from each register to the farthest sink cell it reaches, routed as in the "
                     "estimate and priced by the same model (delay), and the longest net between the units from "
                     "its driver to its farthest load, Manhattan (net, driver).")
    if slacks:
        lines.append(f"Slack: worst setup path from the feed's registers through its sink pins at the slow corner, "
                     f"{args.clocks} clocks, parasitics estimated from the placement, constraints {args.sdc}.")
    lines.append("")

    rows = []
    for key in sorted(feeds, key=order):
        feed, plan = feeds[key], planned[key]
        delay, buffer, stages = repeated(plan["length"], plan["layers"], rc, buffers)
        row = [feed.name, key[1] if key[1] is not None else "-", f"{plan['from']} > {plan['to']}", len(feed.links),
               width(netlist, feed), f"{feed.budget:.3f}", f"{plan['length']:.0f}", layer_text(plan["layers"]),
               f"{stages} x {buffer.replace('sg13g2_', '')}" if stages else "-", f"{delay:.3f}",
               f"{100 * delay / feed.budget:.1f}%"]
        if placed:
            span, longest = placed[key]
            row += [f"{span[0]:.0f}", f"{repeated(span[0], span[1], rc, buffers)[0]:.3f}", f"{longest[0]:.0f}",
                    longest[1]]
            if slacks:
                row.append(f"{slacks[key][0]:.3f}")
        rows.append(row)
    header = ["feed", "stream", "from > to", "regs", "wires", "budget", "length", "route um", "repeaters", "delay",
              "share"]
    if placed:
        header += ["placed", "delay", "net", "driver"] + (["slack"] if slacks else [])
    lines += table(header, rows)

    loose = [f"{feeds[k].name} {k[1]} {planned[k]['loose']}" for k in sorted(feeds, key=order) if planned[k]["loose"]]
    if loose:
        lines += ["", f"Sink cells in no fence, left out of the estimate: {', '.join(loose)}."]
    if slacks:
        lines += ["", "Worst paths"]
        for key in sorted(feeds, key=order):
            slack, start, end = slacks[key]
            stream = key[1] if key[1] is not None else "-"
            lines.append(f"{feeds[key].name} {stream}: {slack:.3f} ns from {start} to {end}")
        worst = {}
        for key, (slack, _, _) in slacks.items():
            worst[key[0]] = min(worst.get(key[0], math.inf), slack)
        lines += ["", "Worst slack by class: " + ", ".join(f"{name} {worst[name]:.3f} ns" for name, *_ in FEEDS) + ".",
                  f"Timing log: {log}"]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
