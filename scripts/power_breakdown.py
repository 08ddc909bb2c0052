"""Power breakdown by group and unit, and the registers' enables, from scripts/power_breakdown.tcl's outputs."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict


class Fail(Exception):
    pass


NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
UNIT = re.compile(r"^(gen_stream\[\d+\]\.u_\w+|u_\w+)\.")
ENABLED_TYPES = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE"}
PLAIN_TYPES = {"DFF", "SDFF", "DFFSR", "ALDFF"}
SIZE_BINS = [(1, 1, "1"), (2, 8, "2-8"), (9, 16, "9-16"), (17, 32, "17-32"), (33, 64, "33-64"), (65, 10**9, "65+")]
SHARE_BINS = ["never", "<1%", "1-10%", "10-50%", ">50%"]


def plain(name):
    return name.replace("\\", "")


def share_bin(share):
    if share <= 0.0:
        return "never"
    if share < 0.01:
        return "<1%"
    if share < 0.10:
        return "1-10%"
    if share <= 0.50:
        return "10-50%"
    return ">50%"


def size_bin(size):
    for low, high, label in SIZE_BINS:
        if low <= size <= high:
            return label
    raise Fail(f"bank of {size} bits fits no size bin")


def mw(watts):
    return f"{watts * 1e3:9.3f}"


# Sign-off's activity file
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(' + NUMBER + r") (" + NUMBER + r")\}$")


def read_activity(path):
    activity = {}
    footer = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match and not footer:
                density, duty = float(match.group(2)), float(match.group(3))
                if density < 0 or not 0.0 <= duty <= 1.0:
                    raise Fail(f"{path}:{number}: density {density} or duty {duty} out of range")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
            elif line.startswith("foreach ") or footer:
                footer.append((number, line))
            else:
                raise Fail(f"{path}:{number}: line not understood: {line[:120]}")
    text = "\n".join(line for _, line in footer)
    if "sta::set_power_pin_activity" not in text or text.count("{") != text.count("}") or not text.endswith("}"):
        raise Fail(f"{path}: ends without the loop that applies the activity (truncated?)")
    if not activity:
        raise Fail(f"{path}: no activity lines")
    return activity


# The tool's report_power
def read_report(path):
    groups = {}
    total = None
    patterns = [
        re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
        re.compile(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)$"),
        re.compile(r"^-+$"),
        re.compile(r"^\s*(" + NUMBER + r")%\s+(" + NUMBER + r")%\s+(" + NUMBER + r")%$"),
        re.compile(r"^$"),
    ]
    row = re.compile(r"^(\w+)\s+" + r"\s+".join([f"({NUMBER})"] * 4) + r"\s+(" + NUMBER + r")%$")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = row.match(line)
            if match:
                values = tuple(float(match.group(index)) for index in range(2, 6))
                if match.group(1) == "Total":
                    total = values
                else:
                    groups[match.group(1)] = values
            elif not any(pattern.match(line) for pattern in patterns):
                raise Fail(f"{path}:{number}: line not understood: {line[:120]}")
    if total is None:
        raise Fail(f"{path}: no Total line")
    return groups, total


def read_table(path, header):
    rows = []
    with open(path) as stream:
        first = stream.readline().rstrip("\n")
        if first != "\t".join(header):
            raise Fail(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            rows.append(fields)
    if not rows:
        raise Fail(f"{path}: no rows")
    return rows


def read_power_rows(path, header, skip):
    table = {}
    for number, fields in enumerate(read_table(path, header), 2):
        try:
            values = tuple(float(value) for value in fields[skip:])
        except ValueError:
            raise Fail(f"{path}:{number}: a power is not a number") from None
        table[plain(fields[0])] = (fields[1:skip], values)
    return table


# Liberty: each cell's pins, functions, clocks and kind
def liberty_blocks(text, keyword):
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth, index = 1, match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index, brace)
            if brace < 0:
                raise Fail(f"unbalanced braces in a {keyword} group")
            if opening >= 0:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1).strip(), text[match.end():index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"\\\n", " ", text)
        for name, body in liberty_blocks(text, "cell"):
            for _, test in liberty_blocks(body, "test_cell"):
                body = body.replace(test, "")
            cell = {"pins": {}, "kind": "cell"}
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            elif re.search(r"\b(ff|ff_bank)\s*\(", body):
                cell["kind"] = "register"
            elif re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            elif re.search(r"\bmemory\s*\(", body):
                cell["kind"] = "macro"
            for pin, pin_body in liberty_blocks(body, "pin"):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin] = {
                    "direction": direction.group(1) if direction else "",
                    "function": function.group(1) if function else None,
                    "clock": bool(re.search(r"\bclock\s*:\s*\"?true", pin_body)),
                    "gate_out": bool(re.search(r"\bclock_gate_out_pin\s*:\s*\"?true", pin_body)),
                    "gate_clock": bool(re.search(r"\bclock_gate_clock_pin\s*:\s*\"?true", pin_body)),
                }
            cells[name] = cell
    if not cells:
        raise Fail("no cells in the Liberty files")
    return cells


# Boolean functions of Liberty, as truth tables in integers
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Fail(f"function not understood: {text}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = expression()
            if take() != ")":
                raise Fail(f"function not understood: {text}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Fail(f"function not understood: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "!(" or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    node = expression()
    if peek() is not None:
        raise Fail(f"function not understood: {text}")
    return node


def evaluate(node, values, full):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full ^ evaluate(node[1], values, full)
    left, right = evaluate(node[1], values, full), evaluate(node[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Netlist:
    def __init__(self, pins_path, kinds, liberty):
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.kinds = kinds
        self.liberty = liberty
        for number, (inst, pin, direction, net) in enumerate(read_table(pins_path, ["instance", "pin", "direction", "net"]), 2):
            net = plain(net)
            if inst == "PORT":
                self.ports[pin] = (direction, net)
                if direction == "INPUT":
                    self.driver[net] = ("PORT", pin)
                else:
                    self.loads[net].append(("PORT", pin))
                continue
            inst = plain(inst)
            self.pins[inst][pin] = (direction, net)
            if direction == "OUTPUT":
                if net in self.driver:
                    raise Fail(f"{pins_path}:{number}: net {net} has two drivers")
                self.driver[net] = (inst, pin)
            else:
                self.loads[net].append((inst, pin))
        self.functions = {}
        for name, cell in liberty.items():
            for pin, info in cell["pins"].items():
                if info["direction"] == "output" and info["function"] and cell["kind"] == "cell":
                    self.functions[(name, pin)] = parse_function(info["function"])

    def lib(self, inst):
        name = self.kinds[inst][0]
        if name not in self.liberty:
            raise Fail(f"cell {name} of {inst} is in no Liberty file")
        return self.liberty[name]

    def single_input(self, inst):
        """'buffer' or 'inverter' for a one-input cell of function A or !A, else None."""
        lib = self.lib(inst)
        if lib["kind"] != "cell":
            return None
        outputs = [pin for pin, info in lib["pins"].items() if info["direction"] == "output"]
        inputs = [pin for pin, info in lib["pins"].items() if info["direction"] == "input"]
        if len(outputs) != 1 or len(inputs) != 1:
            return None
        function = lib["pins"][outputs[0]]["function"] or ""
        compact = re.sub(r"[\s()]", "", function)
        if compact == inputs[0]:
            return "buffer"
        if compact in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return None

    def output_net(self, inst):
        for pin, (direction, net) in self.pins[inst].items():
            if direction == "OUTPUT":
                return net
        return None


# Clock network: from the clock ports through buffers, inverters and clock gates to the clock pins
def trace_clocks(netlist, clock_ports):
    clock_cells = {}
    sinks = {}
    into_logic = Counter()
    queue = []
    for port in clock_ports:
        if port not in netlist.ports:
            raise Fail(f"clock port {port} is not in the layout")
        queue.append((netlist.ports[port][1], port, None))
    seen = set()
    while queue:
        net, root, parent = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads[net]:
            if inst == "PORT":
                continue
            lib = netlist.lib(inst)
            info = lib["pins"].get(pin, {})
            role = netlist.single_input(inst)
            if lib["kind"] in ("register", "latch", "macro") or netlist.kinds[inst][1] == "macro":
                if info.get("clock"):
                    sinks[inst] = (root, parent)
                else:
                    into_logic[lib["kind"]] += 1
            elif lib["kind"] == "gate" and (info.get("clock") or info.get("gate_clock")):
                clock_cells[inst] = ("gate", root, parent)
                queue.append((netlist.output_net(inst), root, inst))
            elif role:
                clock_cells[inst] = (role, root, parent)
                output = netlist.output_net(inst)
                if output:
                    queue.append((output, root, inst))
            else:
                into_logic[netlist.kinds[inst][0]] += 1
    return clock_cells, sinks, into_logic


def unit_of(inst):
    match = UNIT.match(inst)
    return match.group(1) if match else None


REST_PATTERNS = [
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|load_slew|fanout|wire|max_cap|max_length|split|remap|repair)\w*\d+$"), "repair buffers and remapped cells"),
    (re.compile(r"^scan_enable_tree\d+$"), "scan enable tree"),
    (re.compile(r"^_\d+_$"), "top-level logic"),
]


def rest_of(inst, lib):
    if not any(info["direction"] == "output" for info in lib["pins"].values()):
        return "fill, tap, decap and antenna cells"
    for pattern, label in REST_PATTERNS:
        if pattern.match(inst):
            return label
    return "other cells outside the units"


def hold_select(netlist, inst, deepest=4, leaf_limit=18):
    """Conditions under which the register's D is its own Q, each one or two (net, value) pairs: its hold selects.

    The cone of D grows a level of logic at a time: the first level that holds a select of one net gives the answer,
    and only where no level does, the first that holds one of two nets."""
    pins = netlist.pins[inst]
    if "D" not in pins or "Q" not in pins:
        return None, "no D or Q pin"
    reason = None
    for pairs in (False, True):
        for logic_depth in range(deepest + 1):
            choices, reason = hold_select_within(netlist, pins, logic_depth, leaf_limit, pairs)
            if choices:
                return choices, None
            if reason == "cone too wide":
                break
    return None, reason


def hold_select_within(netlist, pins, logic_depth, leaf_limit, pairs):
    q_net = pins["Q"][1]
    leaves, nodes, order = [], {}, []

    # Buffers and inverters cost no depth, since repair and hold fixing put chains of them in
    def expand(net, depth):
        if net in nodes or net in leaves:
            return
        driver = netlist.driver.get(net)
        if net == q_net or driver is None or driver[0] == "PORT" or depth > logic_depth:
            leaves.append(net)
            return
        cell = netlist.kinds[driver[0]][0]
        function = netlist.functions.get((cell, driver[1]))
        if function is None:
            leaves.append(net)
            return
        nodes[net] = (driver[0], function)
        step = 0 if netlist.single_input(driver[0]) else 1
        for pin, (direction, input_net) in netlist.pins[driver[0]].items():
            if direction != "OUTPUT":
                expand(input_net, depth + step)
        order.append(net)

    d_net = pins["D"][1]
    expand(d_net, 0)
    if q_net not in leaves:
        return None, "no path from Q to D"
    if len(leaves) > leaf_limit:
        return None, "cone too wide"
    count = len(leaves)
    full = (1 << (1 << count)) - 1
    values = {net: leaf_pattern(index, count) for index, net in enumerate(leaves)}
    for net in order:
        driver, function = nodes[net]
        inputs = {pin: values[input_net] for pin, (direction, input_net) in netlist.pins[driver].items()
                  if direction != "OUTPUT"}
        values[net] = evaluate(function, inputs, full)
    differ = values[d_net] ^ values[q_net]
    if differ == 0:
        return None, "D is Q"
    q_index = leaves.index(q_net)
    literals = []
    for net in order + leaves:
        if net in (q_net, d_net):
            continue
        table = values[net]
        if table in (0, full) or depends_on(table, q_index, count):
            continue
        literals += [((net, 1), table), ((net, 0), full ^ table)]
    if not pairs:
        single = [(literal,) for literal, region in literals if differ & region == 0]
        return (single, None) if single else (None, "no select of one or two nets holds the register")
    found = []
    for first in range(len(literals)):
        for second in range(first + 1, len(literals)):
            (one, region), (other, other_region) = literals[first], literals[second]
            if one[0] != other[0] and differ & region & other_region == 0:
                found.append((one, other))
    return (found, None) if found else (None, "no select of one or two nets holds the register")


def leaf_pattern(index, count):
    """Truth table of input INDEX over all 2**COUNT input values: bit p is bit INDEX of p."""
    width = 1 << index
    pattern = ((1 << width) - 1) << width
    span = 2 * width
    while span < (1 << count):
        pattern |= pattern << span
        span *= 2
    return pattern


def depends_on(table, index, count):
    ones = leaf_pattern(index, count)
    return (table & ones) >> (1 << index) != table & (ones >> (1 << index))


def net_activity(netlist, activity, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return None
    key = driver[1] if driver[0] == "PORT" else f"{driver[0]}.{driver[1]}"
    return activity.get(key)


def select_root(netlist, net, hold_value):
    """Back through buffers and inverters to the net that a clock gate would take."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return net, hold_value
        role = netlist.single_input(driver[0])
        if role is None:
            return net, hold_value
        inputs = [input_net for pin, (direction, input_net) in netlist.pins[driver[0]].items() if direction != "OUTPUT"]
        net = inputs[0]
        if role == "inverter":
            hold_value ^= 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check-activity")
    check.add_argument("activity")
    report = sub.add_parser("check-report")
    report.add_argument("report")
    run = sub.add_parser("breakdown")
    run.add_argument("--tool-out", required=True)
    run.add_argument("--run", required=True)
    run.add_argument("--activity", required=True)
    run.add_argument("--registers", required=True)
    run.add_argument("--design", required=True)
    run.add_argument("--liberty", nargs="+", required=True)
    run.add_argument("--label", required=True)
    run.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "check-activity":
            activity = read_activity(arguments.activity)
            print(f"activity {arguments.activity}: {len(activity)} pins and ports, and the loop that applies them")
        elif arguments.command == "check-report":
            groups, total = read_report(arguments.report)
            print(f"report {arguments.report}: {len(groups)} groups, total {total[3] * 1e3:.3f} mW")
        else:
            breakdown(arguments)
    except (Fail, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"power FAIL: {error}", file=sys.stderr)
        sys.exit(1)


def breakdown(arguments):
    out = arguments.tool_out
    annotation = open(f"{out}/annotation.txt").read()
    counts = {name: int(value) for name, value in re.findall(r"^(\w+)\s+(\d+)$", annotation, re.M)}
    if "unannotated" not in counts or len(counts) < 2 and counts["unannotated"] == 0:
        raise Fail(f"{out}/annotation.txt holds no counts of pins by the source of their activity")
    pins = sum(counts.values())
    if counts["unannotated"] > 0.05 * pins:
        raise Fail(f"{counts['unannotated']} of {pins} pins have no activity of their own (at most 5% may)")
    report_groups, report_total = read_report(f"{out}/report_power.txt")
    activity = read_activity(arguments.activity)
    instances = read_power_rows(f"{out}/instances.tsv",
                                ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "total_w"], 3)
    idle = read_power_rows(f"{out}/registers_idle.tsv",
                           ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"], 2)
    signoff = json.load(open(f"{arguments.run}/report.json"))["figures"]
    signoff_instances = read_power_rows(f"{arguments.run}/power/instances.tsv",
                                        ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"], 2)
    signoff_groups = {}
    with open(f"{arguments.run}/power/clocks.log") as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "GROUP":
                if len(fields) != 3:
                    raise Fail(f"{arguments.run}/power/clocks.log: GROUP line not understood: {line.strip()}")
                signoff_groups.setdefault(plain(fields[2]), set()).add(fields[1])
    if not signoff_groups:
        raise Fail(f"{arguments.run}/power/clocks.log has no GROUP lines")
    clock_ports = [clock["port"] for clock in json.load(open(arguments.design))["clocks"]]
    liberty = read_liberty(arguments.liberty)
    kinds = {name: (fields[0], fields[1]) for name, (fields, values) in instances.items()}
    netlist = Netlist(f"{out}/pins.tsv", kinds, liberty)

    total = tuple(sum(values[index] for _, values in instances.values()) for index in range(4))
    if abs(total[3] - report_total[3]) > 1e-4 * report_total[3]:
        raise Fail(f"instances add up to {total[3]:.6e} W, the report's total is {report_total[3]:.6e} W")

    clock_cells, sinks, into_logic = trace_clocks(netlist, clock_ports)
    root_density = {}
    for port in clock_ports:
        if port not in activity:
            raise Fail(f"clock port {port} has no activity")
        root_density[port] = activity[port][0]

    # Each clock cell's sinks below it, by unit
    below = defaultdict(Counter)
    for sink, (root, parent) in sinks.items():
        unit = unit_of(sink) or "outside the units"
        node = parent
        while node is not None:
            below[node][unit] += 1
            node = clock_cells[node][2]

    # Groups
    group_of = {}
    for inst, ((cell, kind), values) in instances.items():
        lib = netlist.lib(inst)
        if kind == "macro":
            group_of[inst] = "SRAMs"
        elif inst in clock_cells:
            group_of[inst] = "clock gates" if clock_cells[inst][0] == "gate" else "clock buffers and inverters"
        elif kind == "register" or lib["kind"] in ("register", "latch"):
            group_of[inst] = "registers"
        elif not any(info["direction"] == "output" for info in lib["pins"].values()):
            group_of[inst] = "fill, tap, decap and antenna cells"
        else:
            group_of[inst] = "combinational"
    group_names = ["clock buffers and inverters", "clock gates", "registers", "combinational", "SRAMs",
                   "fill, tap, decap and antenna cells"]
    groups = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in group_names}
    for inst, (_, values) in instances.items():
        row = groups[group_of[inst]]
        row[0] += 1
        for index in range(4):
            row[index + 1] += values[index]

    # Registers' clock power when they hold their data
    registers = [inst for inst, group in group_of.items() if group == "registers"]
    idle_internal = {}
    for inst in registers:
        if inst not in idle:
            raise Fail(f"register {inst} has no idle power")
        idle_internal[inst] = idle[inst][1][0]
    idle_total = sum(idle_internal.values())

    lines = []
    emit = lines.append
    emit("generated by scripts/power_breakdown.py from the files named below")
    emit(f"power breakdown of {arguments.label} at typical (typ_1p20V_25C), sign-off's workload activity")
    emit("")
    emit(f"run       {arguments.run}")
    emit(f"tool out  {out}")
    emit(f"activity  {arguments.activity} ({len(activity)} pins and ports)")
    emit("libraries " + " ".join(path.split("/")[-1] for path in arguments.liberty))
    emit("annotation " + " ".join(annotation.split()))
    emit("")
    emit("report_power, as the tool wrote it (W)")
    emit(f"  {'group':14s} {'internal':>13s} {'switching':>13s} {'leakage':>13s} {'total':>13s}")
    for name, values in list(report_groups.items()) + [("Total", report_total)]:
        emit(f"  {name:14s} " + " ".join(f"{value:13.6e}" for value in values))
    if report_groups.get("Clock", (0.0,) * 4)[3] < 1e-9:
        emit("  Its Clock group follows the clocks of the SDC read; the ports SDC defines none, so that group is empty")
        emit("  and the clock buffers and gates count as combinational.")
    emit("")
    emit("groups (mW)")
    emit(f"  {'group':38s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    for name in group_names:
        count, internal, switching, leakage, whole = groups[name]
        emit(f"  {name:38s} {count:7d} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(whole)}")
    clock_row = [sum(groups[name][index] for name in group_names[:2]) for index in range(5)]
    emit(f"  {'clock network (the two clock groups)':38s} {clock_row[0]:7d} {mw(clock_row[1])} {mw(clock_row[2])} "
         f"{mw(clock_row[3])} {mw(clock_row[4])}")
    emit(f"  {'total':38s} {sum(row[0] for row in groups.values()):7d} {mw(total[0])} {mw(total[1])} {mw(total[2])} "
         f"{mw(total[3])}")
    emit(f"  leakage of all groups {mw(total[2]).strip()} mW")
    emit(f"  registers' internal power with their data held (clock pins alone): {mw(idle_total).strip()} mW of "
         f"{mw(groups['registers'][1]).strip()} mW")
    emit(f"  clock network: {len(clock_cells)} cells from {' '.join(clock_ports)}, {len(sinks)} clock pins of registers "
         f"and SRAMs; the switching column holds the clock nets that these cells drive")
    if into_logic:
        emit("  clock nets that also reach logic: " + ", ".join(f"{count} {cell}" for cell, count in sorted(into_logic.items())))
    emit("")

    # Sign-off's grouping, as its clocks log names the instances
    def signoff_grouping(table, kind_of):
        result = Counter()
        for inst, (fields, values) in table.items():
            tags = signoff_groups.get(inst, set())
            if kind_of(inst, fields) == "macro":
                key = "macro"
            elif "clock" in tags:
                key = "clock"
            elif "sequential" in tags:
                key = "sequential"
            else:
                key = "combinational"
            result[key] += values[3]
        return result

    macro_cells = {name for name, cell in liberty.items() if cell["kind"] == "macro"}
    signoff_own = signoff_grouping(signoff_instances, lambda inst, fields: "macro" if fields[0] in macro_cells else "")
    ours_their_way = signoff_grouping(instances, lambda inst, fields: fields[1])
    emit("against sign-off (mW)")
    emit(f"  {'group':16s} {'report.json':>12s} {'its table':>12s} {'this run':>12s} {'difference':>11s}")
    for key in ["clock", "sequential", "combinational", "macro"]:
        figure = signoff.get(f"{key}_power_mw")
        if figure is None:
            raise Fail(f"report.json has no {key}_power_mw")
        emit(f"  {key:16s} {figure:12.3f} {signoff_own[key] * 1e3:12.3f} {ours_their_way[key] * 1e3:12.3f} "
             f"{(ours_their_way[key] * 1e3 - figure):+11.3f}")
    for key in ["internal", "switching", "leakage"]:
        figure = signoff[f"{key}_power_mw"]
        index = ["internal", "switching", "leakage"].index(key)
        emit(f"  {key:16s} {figure:12.3f} {sum(values[index] for _, values in signoff_instances.values()) * 1e3:12.3f} "
             f"{total[index] * 1e3:12.3f} {(total[index] * 1e3 - figure):+11.3f}")
    emit(f"  {'total':16s} {signoff['power_mw']:12.3f} {sum(values[3] for _, values in signoff_instances.values()) * 1e3:12.3f} "
         f"{total[3] * 1e3:12.3f} {(total[3] * 1e3 - signoff['power_mw']):+11.3f}")
    emit("  'its table' is sign-off's power/instances.tsv grouped as its power/clocks.log names the instances:")
    emit("  clock for a cell with a clock on an output, sequential for all_registers, macro before both.")
    difference = Counter()
    only = 0
    for inst, (fields, values) in instances.items():
        theirs = signoff_instances.get(inst)
        if theirs is None:
            only += 1
            continue
        difference[fields[0]] += values[3] - theirs[1][3]
    missing = sum(1 for inst in signoff_instances if inst not in instances)
    changed = sum(1 for inst, (fields, values) in instances.items()
                  if inst in signoff_instances and abs(values[3] - signoff_instances[inst][1][3]) > 1e-12)
    emit(f"  instances in this run alone {only}, in sign-off's alone {missing}, in both with another power {changed};")
    emit("  the cells whose power differs most:")
    for cell, value in sorted(((cell, value) for cell, value in difference.items() if value),
                              key=lambda item: -abs(item[1]))[:5]:
        emit(f"    {cell:34s} {value * 1e3:+10.4f} mW")
    emit(f"  clock cells traced here {len(clock_cells)}, named clock by sign-off "
         f"{sum(1 for tags in signoff_groups.values() if 'clock' in tags)}, in one set alone "
         f"{len(set(clock_cells) ^ {inst for inst, tags in signoff_groups.items() if 'clock' in tags})}")
    emit("")

    # Units
    unit_rows = defaultdict(lambda: Counter())
    for inst, ((cell, kind), values) in instances.items():
        group = group_of[inst]
        unit = unit_of(inst)
        dynamic = values[3]
        if group in ("clock buffers and inverters", "clock gates"):
            spread = below.get(inst)
            if unit and group == "clock gates":
                unit_rows[unit]["clock"] += dynamic
            elif spread:
                count = sum(spread.values())
                for target, share in spread.items():
                    if target == "outside the units":
                        unit_rows["(rest) clock to sinks outside the units"]["clock"] += dynamic * share / count
                    else:
                        unit_rows[target]["clock"] += dynamic * share / count
            else:
                unit_rows["(rest) clock cells without sinks"]["clock"] += dynamic
            continue
        if unit is None:
            unit = "(rest) " + rest_of(inst, netlist.lib(inst))
        column = {"registers": "registers", "SRAMs": "SRAMs"}.get(group, "logic")
        unit_rows[unit][column] += dynamic
        if group == "registers":
            unit_rows[unit]["flops"] += 1
            unit_rows[unit]["idle"] += idle_internal[inst]
    emit("units (mW); clock is the clock network shared out by the clock pins below each cell, a unit's own gates whole")
    emit(f"  {'unit':44s} {'flops':>6s} {'registers':>9s} {'idle clk':>9s} {'clock':>9s} {'logic':>9s} {'SRAMs':>9s} {'total':>9s}")
    grand = Counter()
    for unit in sorted(unit_rows, key=lambda name: (name.startswith("(rest)"), name)):
        row = unit_rows[unit]
        whole = row["registers"] + row["clock"] + row["logic"] + row["SRAMs"]
        grand.update({key: row[key] for key in ("flops", "registers", "idle", "clock", "logic", "SRAMs")})
        grand["total"] += whole
        emit(f"  {unit:44s} {int(row['flops']):6d} {mw(row['registers'])} {mw(row['idle'])} {mw(row['clock'])} "
             f"{mw(row['logic'])} {mw(row['SRAMs'])} {mw(whole)}")
    emit(f"  {'total':44s} {int(grand['flops']):6d} {mw(grand['registers'])} {mw(grand['idle'])} {mw(grand['clock'])} "
         f"{mw(grand['logic'])} {mw(grand['SRAMs'])} {mw(grand['total'])}")
    emit("  idle clk: the registers' internal power with their data held, part of the registers column")
    if abs(grand["total"] - total[3]) > 1e-6 * total[3]:
        raise Fail(f"units add up to {grand['total']:.6e} W, the instances to {total[3]:.6e} W")
    with open(f"{arguments.out}/breakdown.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")

    flops(arguments, netlist, activity, instances, idle_internal, registers, clock_cells, sinks, root_density, below)


def flops(arguments, netlist, activity, instances, idle_internal, registers, clock_cells, sinks, root_density, below):
    record = {}
    header = "# source\tfate\tinstance\tpin\tpolarity\tdetail"
    with open(arguments.registers) as stream:
        lines = [line.rstrip("\n") for line in stream]
    if header not in lines:
        raise Fail(f"{arguments.registers}: no header line {header!r}")
    for number, line in enumerate(lines[lines.index(header) + 1:], lines.index(header) + 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Fail(f"{arguments.registers}:{number}: {len(fields)} fields, 6 expected")
        if fields[1] == "kept":
            record[plain(fields[2])] = (fields[0], fields[5])
    if not record:
        raise Fail(f"{arguments.registers}: no kept registers")
    lines = []
    emit = lines.append
    emit("generated by scripts/power_breakdown.py from the files named below")
    emit(f"registers of {arguments.label}: enables, banks and loads, from the layout's netlist and sign-off's activity")
    emit("")
    emit(f"register record {arguments.registers} ({len(record)} kept)")
    emit(f"activity {arguments.activity}")
    emit("")

    kinds = {}
    unknown = []
    for inst in registers:
        match = re.search(r"\$_([A-Z]+)_", inst)
        if not match:
            unknown.append(inst)
            continue
        if match.group(1) in ENABLED_TYPES:
            kinds[inst] = "DFFE"
        elif match.group(1) in PLAIN_TYPES:
            kinds[inst] = "DFF"
        else:
            raise Fail(f"register type {match.group(1)} of {inst} is neither enabled nor plain")
    if unknown:
        raise Fail(f"{len(unknown)} registers carry no register type in their name, such as {unknown[0]}")
    missing = [inst for inst in record if inst not in kinds]
    extra = [inst for inst in kinds if inst not in record]

    # Clock share of each register: its clock pin's toggles over those of its clock port
    clock_share = {}
    for inst in registers:
        if inst not in sinks:
            raise Fail(f"register {inst} is reached by no clock")
        root = sinks[inst][0]
        density = activity.get(f"{inst}.CLK")
        if density is None:
            raise Fail(f"clock pin of {inst} has no activity")
        clock_share[inst] = density[0] / root_density[root]

    # Leaf and tree shares of the clock network
    def dynamic(inst):
        values = instances[inst][1]
        return values[0] + values[1]

    leaf, tree = {}, {}
    for inst in registers:
        parent = sinks[inst][1]
        leaf[inst] = dynamic(parent) / sum(below[parent].values()) if parent else 0.0
        share, node = 0.0, parent
        while node is not None:
            share += dynamic(node) / sum(below[node].values())
            node = clock_cells[node][2]
        tree[inst] = share

    # Hold selects; of a register's choices, the one that the most bits of its RTL register share, then the least active
    conditions, reason_of = {}, {}
    for inst in registers:
        if kinds[inst] != "DFFE":
            continue
        choices, reason = hold_select(netlist, inst)
        if choices is None:
            reason_of[inst] = reason
            continue
        options = {}
        for choice in choices:
            share, toggles = 0.0, 0.0
            for net, hold_value in choice:
                figures = net_activity(netlist, activity, net)
                if figures is None:
                    break
                density, duty = figures
                active = duty if hold_value == 0 else 1.0 - duty
                share += 0.0 if density == 0.0 and active < 1e-9 else active
                toggles += density / root_density[sinks[inst][0]]
            else:
                key = tuple(sorted(select_root(netlist, net, hold_value) for net, hold_value in choice))
                if key not in options or options[key][0] > min(share, 1.0):
                    options[key] = (min(share, 1.0), toggles)
        if not options:
            reason_of[inst] = "select without activity"
            continue
        conditions[inst] = options

    # A register that a gate of the netlist holds is banked by that gate, at its clock share
    gated = {}
    for inst in registers:
        if kinds[inst] != "DFFE" or inst in conditions:
            continue
        node = sinks[inst][1]
        while node is not None and clock_cells[node][0] != "gate":
            node = clock_cells[node][2]
        if node is not None:
            gated[inst] = ((("gate " + node, 1),), clock_share[inst], 0.0)
    reasons = Counter(reason for inst, reason in reason_of.items() if inst not in gated)
    if gated:
        reasons["none, behind a gate of the netlist and banked by it"] = len(gated)
    rtl_name = {inst: re.sub(r"\[\d+\]$", "", record.get(inst, (inst, ""))[0]) for inst in registers}
    coverage = defaultdict(Counter)
    for inst, options in conditions.items():
        coverage[rtl_name[inst]].update(options.keys())
    selects = {}
    for inst, options in conditions.items():
        key = min(options, key=lambda key: (-coverage[rtl_name[inst]][key], options[key][0], len(key)))
        selects[inst] = (key, *options[key])
    selects.update(gated)

    units = sorted({unit_of(inst) or "(outside the units)" for inst in registers})
    emit("registers by unit (DFF: no enable in the RTL; DFFE: an enable in the RTL)")
    emit(f"  {'unit':26s} {'DFF':>6s} {'DFFE':>6s} {'gated':>6s} {'select':>7s} {'banks':>6s}")
    per_unit = defaultdict(Counter)
    banks_of_unit = defaultdict(set)
    for inst in registers:
        unit = unit_of(inst) or "(outside the units)"
        per_unit[unit][kinds[inst]] += 1
        if kinds[inst] == "DFFE":
            if "behind the clock gate" in record.get(inst, ("", ""))[1]:
                per_unit[unit]["gated"] += 1
            if inst in selects:
                per_unit[unit]["select"] += 1
                banks_of_unit[unit].add(selects[inst][0])
    for unit in units + ["total"]:
        if unit == "total":
            row = sum(per_unit.values(), Counter())
            banks = len({selects[inst][0] for inst in selects})
        else:
            row, banks = per_unit[unit], len(banks_of_unit[unit])
        emit(f"  {unit:26s} {row['DFF']:6d} {row['DFFE']:6d} {row['gated']:6d} {row['select']:7d} {banks:6d}")
    emit("  gated: DFFE behind a clock gate, as the register record says; select: DFFE whose hold select was found in")
    emit("  the netlist, or that only a gate of the netlist holds; banks: distinct selects")
    emit(f"  registers in the layout {len(registers)}; in the record but not the layout {len(missing)}; "
         f"in the layout but not the record {len(extra)}")
    emit("  DFFE without a hold select: " + (", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())) or "none"))
    emit("")

    # Banks
    banks = defaultdict(list)
    for inst, (key, share, toggles) in selects.items():
        banks[key].append(inst)
    names = defaultdict(set)
    for inst in selects:
        names[rtl_name[inst]].add(selects[inst][0])
    pairs = sum(1 for key in banks if len(key) > 1)
    emit("DFFE by bank size and load share: registers (banks)")
    emit("  bank: the registers whose hold select is the same net, or the same two nets, each followed back through")
    emit("  buffers and inverters; load share: the share of the clock cycles in which the select is active (its duty")
    emit("  or one less it; for two nets the sum of theirs, at most 1)")
    emit(f"  {'bank size':10s} " + " ".join(f"{label:>13s}" for label in SHARE_BINS) + f" {'all':>13s}")
    table = defaultdict(Counter)
    bank_table = defaultdict(Counter)
    for key, members in banks.items():
        size = size_bin(len(members))
        share = share_bin(selects[members[0]][1])
        table[size][share] += len(members)
        bank_table[size][share] += 1
    for _, _, size in SIZE_BINS + [(0, 0, "all")]:
        if size == "all":
            row = sum(table.values(), Counter())
            bank_row = sum(bank_table.values(), Counter())
        else:
            row, bank_row = table[size], bank_table[size]
        cells = [f"{row[label]:6d} ({bank_row[label]:4d})" for label in SHARE_BINS]
        emit(f"  {size:10s} " + " ".join(cells) + f" {sum(row.values()):6d} ({sum(bank_row.values()):4d})")
    emit(f"  banks held by two nets {pairs}; RTL register names among these registers {len(names)}, of which "
         f"{sum(1 for keys in names.values() if len(keys) > 1)} have bits in more than one bank")
    emit("")

    # Clock power that the registers spend on their clock pins while they hold
    gates = [inst for inst, (role, root, parent) in clock_cells.items() if role == "gate"]
    gate_cost = None
    if gates:
        gate_cost = sum(instances[inst][1][0] + instances[inst][1][2] for inst in gates) / len(gates)
    emit("clock power of the registers, by kind (mW): clock pins with the data held, and the clock network shared out")
    emit("per clock pin, the last stage above each register (leaf) or every stage up to the port (tree)")
    emit(f"  {'registers':34s} {'regs':>6s} {'pins':>9s} {'leaf':>9s} {'tree':>9s}")
    for title, members in (("DFF", [inst for inst in registers if kinds[inst] == "DFF"]),
                           ("DFFE with a select", list(selects)),
                           ("DFFE without one", [inst for inst in registers if kinds[inst] == "DFFE" and inst not in selects])):
        emit(f"  {title:34s} {len(members):6d} {mw(sum(idle_internal[inst] for inst in members))} "
             f"{mw(sum(leaf[inst] for inst in members))} {mw(sum(tree[inst] for inst in members))}")
    emit("")
    emit("the same for the DFFE registers with a select, by load share, now and saved if each bank's clock ran")
    emit("only in its loaded cycles (at most the clock share that it has now, behind a gate)")
    emit(f"  {'load share':11s} {'regs':>6s} {'banks':>6s} {'pins now':>9s} {'leaf now':>9s} {'tree now':>9s} "
         f"{'save pins':>9s} {'save leaf':>9s} {'save tree':>9s}")
    sums = defaultdict(Counter)
    bank_saving = {}
    for key, members in banks.items():
        label = share_bin(selects[members[0]][1])
        saving = Counter()
        for inst in members:
            now = clock_share[inst]
            kept = min(selects[inst][1], now) / now if now > 0 else 1.0
            saving["pins"] += idle_internal[inst] * (1 - kept)
            saving["leaf"] += leaf[inst] * (1 - kept)
            saving["tree"] += tree[inst] * (1 - kept)
            sums[label]["pins now"] += idle_internal[inst]
            sums[label]["leaf now"] += leaf[inst]
            sums[label]["tree now"] += tree[inst]
        sums[label]["regs"] += len(members)
        sums[label]["banks"] += 1
        for part in ("pins", "leaf", "tree"):
            sums[label][f"save {part}"] += saving[part]
        bank_saving[key] = saving
    for label in SHARE_BINS + ["all"]:
        row = sum(sums.values(), Counter()) if label == "all" else sums[label]
        emit(f"  {label:11s} {int(row['regs']):6d} {int(row['banks']):6d} " +
             " ".join(mw(row[part]) for part in ("pins now", "leaf now", "tree now", "save pins", "save leaf", "save tree")))
    emit("")
    if gate_cost is None:
        emit("net of gates: the layout has no clock gate to price one by, so the cost of gates is not counted")
    else:
        emit(f"net of gates: one gate a bank, priced at the mean internal and leakage power of the layout's "
             f"{len(gates)} gates, {gate_cost * 1e6:.2f} uW each")
        emit(f"  {'banks gated':36s} {'banks':>6s} {'regs':>6s} {'saving':>9s} {'gates':>9s} {'net':>9s}")
        for title, parts in (("pins alone", ()), ("pins and leaf", ("leaf",)), ("pins and tree", ("tree",))):
            worth = {key: saving["pins"] + sum(saving[part] for part in parts) for key, saving in bank_saving.items()}
            for which, chosen in (("those that pay, ", [key for key in worth if worth[key] > gate_cost]),
                                  ("every bank, ", list(worth))):
                saving = sum(worth[key] for key in chosen)
                regs = sum(len(banks[key]) for key in chosen)
                cost = gate_cost * len(chosen)
                emit(f"  {which + title:36s} {len(chosen):6d} {regs:6d} {mw(saving)} {mw(cost)} {mw(saving - cost)}")
    emit("")
    emit("largest banks by saving (pins and leaf)")
    emit(f"  {'hold select (net=value that holds)':56s} {'regs':>5s} {'load':>8s} {'toggles':>8s} {'clock':>6s} "
         f"{'saving mW':>9s}  register")
    ranked = sorted(bank_saving, key=lambda key: -(bank_saving[key]["pins"] + bank_saving[key]["leaf"]))
    for key in ranked[:25]:
        members = banks[key]
        first = sorted(members)[0]
        share, toggles = selects[first][1], selects[first][2]
        saving = bank_saving[key]["pins"] + bank_saving[key]["leaf"]
        select = " ".join(f"{net}={value}" for net, value in key)
        emit(f"  {select[:56]:56s} {len(members):5d} {share * 100:7.3f}% {toggles:8.1e} "
             f"{clock_share[first]:6.3f} {saving * 1e3:9.3f}  {record.get(first, (first, ''))[0]}")
    emit("  load: the select's active share; toggles: its transitions a clock cycle; clock: the registers' clock")
    emit("  share now (below 1 behind a gate); register: one bit of the bank, as the register record names it")
    emit("")
    emit("what the activity gives: each pin's average transitions a second and share of time high, over the workload run.")
    emit("It gives no joint figures, so a select's share stands for the loaded cycles, and behind a gate the loaded")
    emit("share is taken as the lower of the select's share and the gated clock's.")
    with open(f"{arguments.out}/flops.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
