#!/usr/bin/env python3
"""Netlist patch of release 1.3 on the spare cells of release 1.2's layout.

Reads 1.2's final DEF and the kit's typical Liberty, finds the points of change (each writer's loads of the
filter rule, its three trailer flags at the FIFO read select, and the ID's read select in the register unit),
picks spare cells by type and distance, and writes the patch as pin moves, with a report of what it chose.
"""

import argparse
import collections
import math
import random
import re
import sys

import wires

STREAMS = 8
ROLES = ("inv_4", "buf_4", "nand2_2", "nor2_2", "a21oi_2", "mux2_2")
# A branch's antenna charge grows with its length over the gate's area: a mux2 data input has under half the
# gate of the other spares' inputs, so its branches count double when a cell is chosen
ANTENNA_WEIGHT = {"sg13g2_mux2_2": 2.0}
ENTRY_WIDTH = 76
ENTRIES = 4
TAG_BASE = 64
WEST_STREAMS = range(0, 4)


def fail(message):
    print(f"plan.py: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: pin directions and output functions
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            char = text[index]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        pins = {}
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            pin_depth = 1
            cursor = pin_start
            while pin_depth and cursor < len(body):
                if body[cursor] == '{':
                    pin_depth += 1
                elif body[cursor] == '}':
                    pin_depth -= 1
                cursor += 1
            pin_body = body[pin_start:cursor]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = direction.group(1) if direction else "input"
            if function:
                functions[pin.group(1)] = function.group(1)
        cells[name] = {"pins": pins, "functions": functions}
    if not cells:
        fail(f"no cells in {path}")
    return cells


def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'()&|^*+]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and (peek() in ("&", "*") or re.match(r"[A-Za-z_(!]", peek())):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                fail(f"unbalanced function {expression}")
        else:
            node = ("pin", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        fail(f"cannot read function {expression}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# DEF: components with their places, and nets with their pins
def read_def(path):
    components = {}
    orients = {}
    nets = {}
    section = None
    current = None
    connections = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                    orients[match.group(1)] = match.group(5)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)(.*)", line)
                if match:
                    current = match.group(1)
                    nets[current] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                    connections = "+" not in match.group(2) and not line.rstrip().endswith(";")
                elif connections:
                    # Long pin lists go on over several lines, up to the first statement
                    head = line.split("+")[0]
                    nets[current] += re.findall(r"\( (\S+) (\S+) \)", head)
                    connections = "+" not in line and not line.rstrip().endswith(";")
    if not components or not nets:
        fail(f"no components or nets in {path}")
    read_def.orients = orients
    return components, nets


class Design:
    def __init__(self, def_path, liberty_path):
        self.cells = read_liberty(liberty_path)
        self.components, self.nets = read_def(def_path)
        self.pin_net = {}
        self.driver = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "output":
                    self.driver[net] = (inst, pin)
        self.trees = {}
        self.wires = {}
        self.registers_by_prefix = collections.defaultdict(list)
        for inst, (master, x, y) in self.components.items():
            if self.is_register(inst):
                self.registers_by_prefix[inst.split("$")[0]].append(inst)

    def is_register(self, inst):
        master = self.master(inst)
        return master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df")

    def master(self, inst):
        return self.components[inst][0]

    def place(self, inst):
        return self.components[inst][1], self.components[inst][2]

    def direction(self, inst, pin):
        master = self.master(inst)
        if master not in self.cells:
            return "macro"
        return self.cells[master]["pins"].get(pin, "input")

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "input"]

    def function(self, inst):
        """Output pin and function of a combinational cell with one output"""
        master = self.master(inst)
        functions = self.cells.get(master, {}).get("functions", {})
        if len(functions) != 1:
            return None, None
        pin, expression = next(iter(functions.items()))
        inputs = set(re.findall(r"[A-Za-z_]\w*", expression))
        if not inputs or any(self.cells[master]["pins"].get(name) != "input" for name in inputs):
            return None, None
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(expression)
        return pin, self.trees[key]

    def repeater(self, inst):
        """+1 for a buffer, -1 for an inverter, 0 for anything else"""
        pin, tree = self.function(inst)
        if tree is None:
            return 0
        if tree == ("pin", "A"):
            return 1
        if tree == ("not", ("pin", "A")):
            return -1
        return 0

    def output_net(self, inst):
        pin, tree = self.function(inst)
        if pin is None:
            return None
        return self.pin_net.get((inst, pin))


TAP_LAYERS = ("Metal2", "Metal3", "Metal4")
# Branches longer than this, in DEF units, load the tree and gather antenna charge alike: they count five times
LONG_BRANCH = 400000
LONG_BRANCH_WEIGHT = 5.0
# Cost of each branch that a net of the rule tree has taken already, in DEF units
BRANCH_COST = 0


def drive_weight(master):
    """A branch slows its net by its load over the driver's strength: the distance to a tap counts four times on a
    size-1 driver, twice on size 2, once on size 4 and up"""
    match = re.search(r"_(\d+)$", master)
    size = int(match.group(1)) if match else 1
    return max(1.0, 4.0 / size)


def read_wires(path, names):
    """Wire segments on the layers of the change for the nets named, from the DEF's routing"""
    wires = collections.defaultdict(list)
    current = None
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"    - (\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in names else None
                continue
            if current is None:
                continue
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if match and match.group(1) in TAP_LAYERS:
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                wires[current].append((match.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return wires


def wire_distance(wires, point):
    best = None
    for layer, x1, y1, x2, y2 in wires:
        dx = max(x1 - point[0], 0, point[0] - x2)
        dy = max(y1 - point[1], 0, point[1] - y2)
        if best is None or dx + dy < best:
            best = dx + dy
    return best


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Rule tree: every net that carries a filter rule bit, with its polarity, and the writers' loads on it
def rule_tree(design, bit):
    register = f"u_filter.dec_rule_q\\[{bit}\\]$_DFF_PP1_"
    if register not in design.components:
        fail(f"no register {register}")
    start = design.pin_net[(register, "Q")]
    nets = {}
    loads = []
    stack = [(start, 0 if re.search(r"\$_S?DFFE?_[PN][PN]1", register) else 1)]
    while stack:
        net, polarity = stack.pop()
        nets[net] = polarity
        for inst, pin in design.loads(net):
            kind = design.repeater(inst)
            if kind and not inst.startswith("gen_stream"):
                output = design.output_net(inst)
                if output:
                    stack.append((output, polarity if kind > 0 else 1 - polarity))
                continue
            match = re.match(r"gen_stream\\\[(\d)\\\]\.u_writer\.", inst)
            if match and pin not in ("SCD", "SCE"):
                loads.append((int(match.group(1)), inst, pin, net, polarity))
    return nets, loads


# Trailer flags: the nets that carry a tag bit of the FIFO's read data, OR over the entries of the entry's bit and
# its one-hot read select, or its complement, proved on random register values
def flag_nets(design, stream, flag):
    fifo = f"gen_stream\\[{stream}\\].u_ingress.u_fifo"
    entries = []
    selects = []
    for entry in range(ENTRIES):
        register = f"{fifo}.entry_q\\[{TAG_BASE + flag + ENTRY_WIDTH * entry}\\]$_DFFE_PP0P_"
        select = [name for name in design.registers_by_prefix.get(f"{fifo}.read_select_q\\[{entry}\\]", [])]
        if register not in design.components or len(select) != 1:
            fail(f"no FIFO entry {entry} or its read select in stream {stream}")
        entries.append(register)
        selects.append(select[0])

    # Nets within four cells of all four entries
    def reach(net, depth):
        found = set()
        frontier = [net]
        for level in range(depth):
            following = []
            for current in frontier:
                for inst, pin in design.loads(current):
                    output = design.output_net(inst)
                    if output and output not in found:
                        found.add(output)
                        following.append(output)
            frontier = following
        return found

    reached = [reach(design.pin_net[(register, "Q")], 5) for register in entries]
    common = set.intersection(*reached)

    candidates = []
    for net in sorted(common):
        agree = differ = 0
        for trial in range(96):
            leaves = {}
            value = False
            for register, select in zip(entries, selects):
                entry_value = rtl_value(register, trial)
                select_value = rtl_value(select, trial)
                value = value or (entry_value and select_value)
            result = cone_value(design, net, {}, {}, trial)
            if result == value:
                agree += 1
            else:
                differ += 1
        if differ == 0:
            candidates.append((net, 1))
        elif agree == 0:
            candidates.append((net, 0))
    if not candidates:
        fail(f"no net carries flag {flag} of stream {stream}")
    return candidates


def register_value(register, trial):
    return random.Random(f"{trial} {register}").random() < 0.5


def rtl_value(register, trial):
    """The RTL's value of a register: flip-flops that a reset sets hold the complement, as the kit's flip-flops
    only clear"""
    value = register_value(register, trial)
    if re.search(r"\$_S?DFFE?_[PN][PN]1", register):
        value = not value
    return value


def cone_value(design, net, leaves, memo, trial, depth=0):
    """A net's value from the registers' outputs, each random in a trial, through combinational cells"""
    if net in leaves:
        return leaves[net]
    if net in memo:
        return memo[net]
    driver = design.driver.get(net)
    if driver is not None and design.is_register(driver[0]):
        value = register_value(driver[0], trial)
        if driver[1] == "Q_N":
            value = not value
        memo[net] = value
        return value
    pin, tree = (None, None) if driver is None else design.function(driver[0])
    if driver is None or tree is None or pin != driver[1] or depth > 16:
        memo[net] = random.Random(f"{trial} net {net}").random() < 0.5
        return memo[net]
    values = {}
    for input_pin in set(re.findall(r"'pin', '(\w+)'", str(tree))):
        values[input_pin] = cone_value(design, design.pin_net[(driver[0], input_pin)], leaves, memo, trial,
                                       depth + 1)
    memo[net] = evaluate(tree, values)
    return memo[net]


# Spare groups by band, with their free cells
def spare_groups(design):
    groups = collections.defaultdict(dict)
    for inst, (master, x, y) in design.components.items():
        match = re.match(r"spare_(\w+?)_(\d+)_(\w+)$", inst)
        if match:
            band, number, role = match.groups()
            groups[(band, int(number))][role] = inst
    if not groups:
        fail("no spare cells")
    return groups


def group_centre(design, cells):
    points = [design.place(inst) for inst in cells.values()]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


# Spare cells whose pins the wires of other nets cover from above can take no branch: they are left out
ACCESS_STEP = 100
VIA_LANDING = 145
METAL2_CLEARANCE = 210


def read_pin_shapes(lef_path, masters):
    """Metal1 rectangles of each signal pin, and the size, of the cells named"""
    shapes = {}
    current = None
    pin = None
    size = None
    for line in open(lef_path):
        match = re.match(r"MACRO (\S+)", line)
        if match:
            current = match.group(1) if match.group(1) in masters else None
            if current:
                shapes[current] = {"pins": collections.defaultdict(list)}
            continue
        if current is None:
            continue
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match:
            shapes[current]["size"] = (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1) if match.group(1) not in ("VDD", "VSS") else None
            layer = None
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if match and pin and layer == "Metal1":
            shapes[current]["pins"][pin].append(tuple(round(float(value) * 1000) for value in match.groups()))
        if re.match(rf"END {re.escape(current)}\s*$", line):
            current = None
    return shapes


def placed_rect(rect, origin, orient, size):
    x, y = origin
    width, height = size
    x1, y1, x2, y2 = rect
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    fail(f"orientation {orient} is not handled")


def reachable(index, rects):
    """A via can land somewhere on the pin with no wire of another net too near on Metal2"""
    for x1, y1, x2, y2 in rects:
        for x in range(x1, x2 + 1, ACCESS_STEP):
            for y in range(y1, y2 + 1, ACCESS_STEP):
                box = (x - VIA_LANDING, y - VIA_LANDING, x + VIA_LANDING, y + VIA_LANDING)
                if not index.near("Metal2", box, METAL2_CLEARANCE):
                    return True
    return False


class Pool:
    """Free spare cells of the groups taken so far, nearest first"""

    def __init__(self, design, groups, order, target, claimed):
        self.design = design
        self.groups = groups
        self.order = order
        self.target = target
        self.taken = []
        self.used = set()
        self.claimed = claimed

    def add_group(self):
        while self.order and self.order[0] in self.claimed:
            self.order.pop(0)
        if not self.order:
            return False
        key = self.order.pop(0)
        self.taken.append(key)
        self.claimed.add(key)
        return True

    def peek(self, kind):
        """The nearest free cell of a kind in the groups taken, left free"""
        inst, group = self.take(kind)
        if inst is not None:
            self.used.discard(inst)
        return inst

    def take(self, kind):
        """The nearest free cell of a kind in the groups taken, or None"""
        choices = []
        for key in self.taken:
            inst = self.groups[key].get(kind.replace("sg13g2_", ""))
            if inst and inst not in self.used:
                choices.append((manhattan(self.design.place(inst), self.target), inst, key))
        if not choices:
            return None, None
        choices.sort()
        self.used.add(choices[0][1])
        return choices[0][1], choices[0][2]

    def take_any(self, kinds):
        """The first kind of the list that a taken group still has, taking one more group where none has"""
        while True:
            for kind in kinds:
                inst, group = self.take(kind)
                if inst is not None:
                    return kind, inst, group
            if not self.add_group():
                return None, None, None


class Patch:
    def __init__(self, design):
        self.design = design
        self.moves = []
        self.nets = []
        self.cells = []
        self.lifted = set()

    def new_net(self, name):
        self.nets.append(name)
        return name

    def move(self, inst, pin, net):
        self.moves.append((inst, pin, net))


def nearest_pin(design, nets, point):
    """The net to tap: nearest by its wires on the layers of the change, or else by its pins, the distance weighed
    by the strength of the net's driver"""
    best = None
    for net in nets:
        distance = None
        if design.wires.get(net):
            distance = wire_distance(design.wires[net], point)
        for inst, pin in design.nets[net]:
            if inst != "PIN":
                to_pin = manhattan(design.place(inst), point)
                distance = to_pin if distance is None else min(distance, to_pin)
        driver = design.driver.get(net)
        if driver:
            distance *= drive_weight(design.master(driver[0])) if distance <= LONG_BRANCH else LONG_BRANCH_WEIGHT
        if best is None or distance < best[0]:
            best = (distance, net)
    return best


def plan_writer(design, patch, report, stream, pool, flags, rule_nets, loads, tapped):
    prefix = f"eco13_s{stream}"
    target = pool.target

    def cell(kind, function):
        kind, inst, group = pool.take_any([kind])
        if inst is None:
            fail(f"stream {stream}: no spare {kind} left for {function}")
        patch.cells.append((inst, group, function))
        return inst

    def inverter(source, target, function):
        """An inverter from an inv_4, or from a NAND or NOR with both inputs joined"""
        kind, inst, group = pool.take_any(["sg13g2_inv_4", "sg13g2_nand2_2", "sg13g2_nor2_2"])
        if inst is None:
            fail(f"stream {stream}: no spare left to invert for {function}")
        patch.cells.append((inst, group, function))
        for pin in (["A"] if kind == "sg13g2_inv_4" else ["A", "B"]):
            patch.move(inst, pin, source)
        patch.move(inst, "Y", target)

    # Flags: two taken in their own polarity and one in its complement, inverted by a spare where no net has it
    by_polarity = {}
    for flag in range(3):
        for net, polarity in flags[flag]:
            by_polarity.setdefault((flag, polarity), []).append(net)
    order = sorted(range(3), key=lambda flag: (flag, 0) not in by_polarity)
    complement_flag = order[0]
    true_flags = [flag for flag in range(3) if flag != complement_flag]

    def flag_net(flag, polarity):
        if (flag, polarity) in by_polarity:
            return nearest_pin(design, by_polarity[(flag, polarity)], target)[1]
        other = nearest_pin(design, by_polarity[(flag, 1 - polarity)], target)[1]
        net = patch.new_net(f"{prefix}_flag{flag}_{'true' if polarity else 'complement'}")
        inverter(other, net, f"flag {flag} inverted")
        return net

    first = flag_net(true_flags[0], 1)
    second = flag_net(true_flags[1], 1)
    third = flag_net(complement_flag, 0)
    for flag, polarity, net in ((true_flags[0], 1, first), (true_flags[1], 1, second), (complement_flag, 0, third)):
        report.append(f"flag\t{stream}\t{flag}\t{polarity}\t{net}")

    nor_flags = cell("sg13g2_nor2_2", "neither of two flags")
    neither = patch.new_net(f"{prefix}_neither")
    patch.move(nor_flags, "A", first)
    patch.move(nor_flags, "B", second)
    patch.move(nor_flags, "Y", neither)

    nand_damaged = cell("sg13g2_nand2_2", "any flag (damaged)")
    damaged = patch.new_net(f"{prefix}_damaged")
    patch.move(nand_damaged, "A", neither)
    patch.move(nand_damaged, "B", third)
    patch.move(nand_damaged, "Y", damaged)

    intact = None

    def intact_net():
        nonlocal intact
        if intact is None:
            intact = patch.new_net(f"{prefix}_intact")
            inverter(damaged, intact, "no flag (intact)")
        return intact

    def rule_tap(bit, polarity, near):
        candidates = [net for net, sign in rule_nets[bit].items() if sign == polarity]
        if not candidates:
            return None, None
        return nearest_pin(design, candidates, near)

    def rule_net(bit, polarity, near):
        return rule_tap(bit, polarity, near)[1]

    # Drivers, one for each rule bit and polarity that the writer's loads take
    wanted = collections.OrderedDict()
    for bit, polarity, inst, pin in sorted(loads):
        wanted.setdefault((bit, polarity), []).append((inst, pin))

    drivers = {}

    # Each driver takes the cell whose rule input finds the nearest tap, of the kinds that give its polarity:
    # the complement as NOR of the rule and the damaged net (nor2, or a21oi with the rule on both AND inputs) or as
    # a mux that selects 0 on damage (its A1 stays tied low); the rule itself as a mux that the rule selects between
    # itself and the damaged net, or a NAND of the rule's complement and the intact net. The damaged net takes one
    # pin of each cell.
    options = {0: [("sg13g2_nor2_2", 1), ("sg13g2_a21oi_2", 1), ("sg13g2_mux2_2", 0)],
               1: [("sg13g2_mux2_2", 1), ("sg13g2_nand2_2", 0)]}

    # Each rule bit is taken once for the writer, from the nearest net of the rule tree weighed by its driver, into
    # a spare buffer (or inverter) among the writer's cells: the tree's weak repair cells then see one short branch
    # and one gate, and the writer's cells a strong local net
    repeaters = {}

    def rule_local(bit):
        if bit in repeaters:
            return repeaters[bit]
        kind, inst, group = pool.take_any(["sg13g2_buf_4", "sg13g2_inv_4"])
        if inst is None:
            fail(f"stream {stream}: no spare buffer or inverter for rule {bit}")
        # Each branch that a net of the tree has already taken counts against it: their metal gathers on the
        # net's gates (antenna charge) and loads its driver
        best = None
        for net in rule_nets[bit]:
            distance, tap = nearest_pin(design, [net], design.place(inst))
            distance += BRANCH_COST * tapped[net]
            if best is None or distance < best[0]:
                best = (distance, tap)
        distance, tap = best
        tapped[tap] += 1
        polarity = rule_nets[bit][tap]
        if kind == "sg13g2_inv_4":
            polarity = 1 - polarity
        net = patch.new_net(f"{prefix}_rule{bit}_local")
        patch.cells.append((inst, group, f"rule {bit} taken from the tree"))
        patch.move(inst, "A", tap)
        patch.move(inst, "Y" if kind == "sg13g2_inv_4" else "X", net)
        report.append(f"tap\t{stream}\t{inst}\t{tap}\t{distance / 1000:.1f}")
        repeaters[bit] = (net, polarity)
        return repeaters[bit]

    def rule_polarity_net(bit, polarity):
        """The local rule net of a polarity, through one more spare inverter where the buffer gave the other"""
        local, local_polarity = rule_local(bit)
        if local_polarity == polarity:
            return local
        if (bit, polarity) not in repeaters:
            net = patch.new_net(f"{prefix}_rule{bit}_local_{'true' if polarity else 'complement'}")
            inverter(local, net, f"rule {bit} inverted")
            repeaters[(bit, polarity)] = net
        return repeaters[(bit, polarity)]

    def build(bit, polarity):
        local, local_polarity = rule_local(bit)
        net = patch.new_net(f"{prefix}_rule{bit}_{'true' if polarity else 'complement'}")
        # The kinds that take the local net as it is come first, then those that need it inverted
        while True:
            choice = None
            for kind, needed in options[polarity]:
                if needed == local_polarity and pool.peek(kind):
                    choice = (kind, needed)
                    break
            if choice is None and ((bit, 1 - local_polarity) in repeaters or pool.peek("sg13g2_inv_4")
                                   or pool.peek("sg13g2_nand2_2") or pool.peek("sg13g2_nor2_2")):
                for kind, needed in options[polarity]:
                    if needed != local_polarity and pool.peek(kind):
                        choice = (kind, needed)
                        break
            if choice is not None:
                break
            if not pool.add_group():
                fail(f"stream {stream}: no spare for rule {bit} {'true' if polarity else 'complement'}")
        kind, needed = choice
        inst, group = pool.take(kind)
        local = rule_polarity_net(bit, needed)
        label = f"rule {bit} or damaged" + ("" if polarity else ", complement")
        patch.cells.append((inst, group, label))
        if kind == "sg13g2_nor2_2":
            patch.move(inst, "A", local)
            patch.move(inst, "B", damaged)
            patch.move(inst, "Y", net)
        elif kind == "sg13g2_a21oi_2":
            # The damaged net takes one pin (B1), so that its NAND stays within the library's fanout of 8
            patch.move(inst, "A1", local)
            patch.move(inst, "A2", local)
            patch.move(inst, "B1", damaged)
            patch.move(inst, "Y", net)
        elif kind == "sg13g2_mux2_2" and polarity == 0:
            patch.move(inst, "A0", local)
            patch.move(inst, "S", damaged)
            patch.move(inst, "X", net)
        elif kind == "sg13g2_mux2_2":
            # The rule selects itself or the damaged net: rule | damaged, with the damaged net on one data pin
            patch.move(inst, "A0", damaged)
            patch.move(inst, "A1", local)
            patch.move(inst, "S", local)
            patch.move(inst, "X", net)
        else:
            patch.move(inst, "A", local)
            patch.move(inst, "B", intact_net())
            patch.move(inst, "Y", net)
        return net

    for (bit, polarity) in sorted(wanted, key=lambda key: (key[1], key[0])):
        drivers[(bit, polarity)] = build(bit, polarity)
    for (bit, polarity), pins in wanted.items():
        for inst, pin in pins:
            patch.move(inst, pin, drivers[(bit, polarity)])
            report.append(f"load\t{stream}\t{bit}\t{polarity}\t{inst}/{pin}\t{drivers[(bit, polarity)]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args.def_path, args.liberty)
    groups = spare_groups(design)

    # Spare cells that a branch can reach: every signal pin has room for a via, the tie nets left out since the
    # patch routes them anew
    kit = [path for path in args.lef if path.endswith("_tech.lef")]
    vias = wires.read_vias(kit, args.def_path)
    widths, spacing = wires.read_widths(kit)
    index = wires.ShapeIndex(args.def_path, vias, widths, skip=lambda name: re.match(r"spare_\w+_low_\d+$", name))
    cells = [path for path in args.lef if not path.endswith("_tech.lef")]
    shapes = read_pin_shapes(cells[0], {master for master, x, y in design.components.values()
                                        if master.replace("sg13g2_", "") in ROLES})
    covered = []
    for key, members in groups.items():
        for role, inst in list(members.items()):
            if role.startswith("tielo"):
                continue
            master, x, y = design.components[inst]
            shape = shapes[master]
            orient = read_def.orients[inst]
            for pin, rects in shape["pins"].items():
                placed = [placed_rect(rect, (x, y), orient, shape["size"]) for rect in rects]
                if not reachable(index, placed):
                    covered.append(f"{inst}/{pin}")
                    del members[role]
                    break
    patch = Patch(design)
    report = []

    rule_nets = {}
    loads_by_stream = collections.defaultdict(list)
    for bit in range(4):
        nets, loads = rule_tree(design, bit)
        rule_nets[bit] = nets
        for stream, inst, pin, net, polarity in loads:
            loads_by_stream[stream].append((bit, polarity, inst, pin))
    for stream in range(STREAMS):
        bits = {bit for bit, polarity, inst, pin in loads_by_stream[stream]}
        if bits != {0, 1, 2, 3}:
            fail(f"stream {stream}: loads found for rule bits {sorted(bits)} only")

    # Groups of each writer: its own stream's band, nearest to its flags, none shared between writers
    flags = {}
    targets = {}
    for stream in range(STREAMS):
        flags[stream] = {flag: flag_nets(design, stream, flag) for flag in range(3)}
        points = []
        for flag in range(3):
            for net, polarity in flags[stream][flag]:
                driver = design.driver[net]
                points.append(design.place(driver[0]))
        targets[stream] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    names = set()
    for bit in range(4):
        names |= set(rule_nets[bit])
    for stream in range(STREAMS):
        for flag in range(3):
            names |= {net for net, polarity in flags[stream][flag]}
    design.wires = read_wires(args.def_path, names)

    claimed = set()
    tapped = collections.Counter()
    pools = {}
    for stream in range(STREAMS):
        band = "west" if stream in WEST_STREAMS else "middle"
        order = sorted((key for key in groups if key[0] == band),
                       key=lambda key: manhattan(group_centre(design, groups[key]), targets[stream]))
        pools[stream] = Pool(design, groups, order, targets[stream], claimed)
    # Two nearest groups each, taken in turn so that no writer takes a neighbour's first choice
    for round_number in range(2):
        for stream in range(STREAMS):
            pools[stream].add_group()

    for stream in range(STREAMS):
        plan_writer(design, patch, report, stream, pools[stream], flags[stream], rule_nets, loads_by_stream[stream],
                    tapped)

    # ID: read select 0 leaves read data bit 0 and joins bit 1
    select = "u_regs.read_select\\[0\\]"
    if select not in design.nets:
        fail(f"no net {select}")
    bit0 = "u_regs.bus_read_data\\[0\\]$_DFFE_PP_"
    bit1 = "u_regs.bus_read_data\\[1\\]$_DFFE_PP_"
    for register in (bit0, bit1):
        if register not in design.components:
            fail(f"no register {register}")
    entry = [(inst, pin) for inst, pin in design.loads(select) if not design.master(inst).startswith("sg13g2_sdf")
             and design.repeater(inst) == 0]
    if len(entry) != 1:
        fail(f"read select 0 enters read data bit 0 at {len(entry)} pins, not one")
    north = sorted((key for key in groups if key[0] == "north" and key not in claimed),
                   key=lambda key: manhattan(group_centre(design, groups[key]), design.place(bit1)))
    if not north:
        fail("no spare group left in the north band")
    id_pool = Pool(design, groups, north, design.place(bit1), claimed)
    id_pool.add_group()
    tie = groups[id_pool.taken[0]]["tielo_0"]
    tie_net = design.pin_net[(tie, "L_LO")]
    patch.move(entry[0][0], entry[0][1], tie_net)
    report.append(f"id\tbit0\t{entry[0][0]}/{entry[0][1]} from {select} to {tie_net}")
    kind, mux, group = id_pool.take_any(["sg13g2_mux2_2"])
    patch.cells.append((mux, group, "read data bit 1 or read select 0"))
    old = design.pin_net[(bit1, "D")]
    new = patch.new_net("eco13_id_read_data1")
    patch.move(mux, "A0", old)
    patch.move(mux, "A1", select)
    patch.move(mux, "S", select)
    patch.move(mux, "X", new)
    patch.move(bit1, "D", new)
    report.append(f"id\tbit1\t{bit1}/D from {old} to {new}")

    with open(args.patch, "w") as stream:
        stream.write("# Generated by eco/metal/plan.py from release 1.2's final DEF: new nets, then pin moves\n")
        for net in patch.nets:
            stream.write(f"net\t{net}\n")
        for inst, pin, net in patch.moves:
            stream.write(f"move\t{inst}\t{pin}\t{net}\n")

    with open(args.report, "w") as stream:
        stream.write("# Generated by eco/metal/plan.py. Spare cells taken: cell, group, band, function, place (x, y) in um\n")
        for inst, (band, number), function in patch.cells:
            master, x, y = design.components[inst]
            stream.write(f"cell\t{inst}\t{band}_{number}\t{band}\t{function}\t{x / 1000:.1f}\t{y / 1000:.1f}\n")
        for line in report:
            stream.write(line + "\n")
        for pin in covered:
            stream.write(f"covered\t{pin}\n")
        left = collections.Counter()
        used = {inst for inst, group, function in patch.cells}
        for (band, number), cells in groups.items():
            for role, inst in cells.items():
                if not role.startswith("tielo") and inst not in used:
                    left[band] += 1
        stream.write("left\t" + "\t".join(f"{band} {count}" for band, count in sorted(left.items())) + "\n")
    print(f"plan.py: {len(patch.cells)} spare cells, {len(patch.nets)} new nets, {len(patch.moves)} pin moves")


if __name__ == "__main__":
    main()
