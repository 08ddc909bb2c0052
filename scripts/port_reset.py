#!/usr/bin/env python3
"""Output flops of the block against an asynchronous reset, on a flat Yosys JSON netlist."""

import argparse
import collections
import json
import re
import sys

# Fine-grained cells, all of one output bit
GATES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_",
    "$_MUX_", "$_NMUX_", "$_MUX4_", "$_MUX8_", "$_MUX16_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_TBUF_",
}

# Word cells, by how an output bit depends on the inputs
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$bwmux"}
CARRY = {"$add", "$sub", "$neg", "$alu", "$lcu"}
WHOLE = {
    "$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor",
    "$reduce_bool", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$shl", "$shr", "$sshl", "$sshr",
    "$shift", "$shiftx", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$bmux", "$demux", "$lut",
    "$sop", "$tribuf", "$macc", "$fa", "$concat", "$slice",
}
SINKS = {"$scopeinfo", "$assert", "$assume", "$cover", "$live", "$fair", "$check", "$print"}

# Flop and latch pins by role
WORD_FLOPS = {
    "$dff": {"CLK": "clock"},
    "$dffe": {"CLK": "clock", "EN": "enable"},
    "$adff": {"CLK": "clock", "ARST": "async reset"},
    "$adffe": {"CLK": "clock", "ARST": "async reset", "EN": "enable"},
    "$aldff": {"CLK": "clock", "ALOAD": "async load", "AD": "async data"},
    "$aldffe": {"CLK": "clock", "ALOAD": "async load", "AD": "async data", "EN": "enable"},
    "$dffsr": {"CLK": "clock", "SET": "async set", "CLR": "async clear"},
    "$dffsre": {"CLK": "clock", "SET": "async set", "CLR": "async clear", "EN": "enable"},
    "$sdff": {"CLK": "clock", "SRST": "sync reset"},
    "$sdffe": {"CLK": "clock", "SRST": "sync reset", "EN": "enable"},
    "$sdffce": {"CLK": "clock", "SRST": "sync reset", "EN": "enable"},
    "$dlatch": {"EN": "latch enable", "D": "latch data"},
    "$adlatch": {"EN": "latch enable", "D": "latch data", "ARST": "async reset"},
    "$dlatchsr": {"EN": "latch enable", "D": "latch data", "SET": "async set", "CLR": "async clear"},
    "$sr": {"SET": "async set", "CLR": "async clear"},
}

# A latch is transparent for part of each cycle, so its data pin passes the reset on like an asynchronous one. So
# does a clock pin: a flop clocked from the reset changes between the edges of its real clock.
ASYNC_ROLES = {"clock", "async reset", "async load", "async data", "async set", "async clear", "latch enable",
               "latch data"}


def gate_flop_roles(kind):
    """Pin roles of a fine-grained flop or latch, or None for another cell."""
    if re.fullmatch(r"\$_(DFF|DFFE|DFFSR|DFFSRE|ALDFF|ALDFFE|SDFF|SDFFE|SDFFCE)_[NP01]+_", kind):
        roles = {"C": "clock", "E": "enable"}
        if kind.startswith("$_SDFF"):
            roles["R"] = "sync reset"
        else:
            roles.update({"R": "async reset", "S": "async set", "L": "async load", "AD": "async data"})
        return roles
    if re.fullmatch(r"\$_(DLATCH|DLATCHSR)_[NP01]+_", kind):
        return {"E": "latch enable", "D": "latch data", "R": "async reset", "S": "async set"}
    if re.fullmatch(r"\$_SR_[NP]+_", kind):
        return {"R": "async reset", "S": "async set"}
    return None


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, module, boundaries):
        self.ports = module.get("ports")
        self.cells = module.get("cells")
        if not isinstance(self.ports, dict) or not isinstance(self.cells, dict):
            raise NetlistError("module has no ports or cells")
        self.input_bits = {bit for port in self.ports.values() if port.get("direction") == "input"
                           for bit in port["bits"]}
        self.names = collections.defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            if not net.get("hide_name", 0):
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int):
                        self.names[bit].append((name, index, len(net["bits"])))

        # Combinational dependences, sequential cells and drivers
        self.depends = {}
        self.fanout = collections.defaultdict(list)
        self.sequential = {}
        self.seq_driver = {}
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            if kind in SINKS:
                continue
            roles = WORD_FLOPS.get(kind) or gate_flop_roles(kind)
            if roles is not None or kind in boundaries:
                self.add_sequential(cell_name, cell, roles, boundaries.get(kind, ()))
            else:
                self.add_combinational(cell_name, cell)
        for out_bit, in_bits in self.depends.items():
            for bit in in_bits:
                self.fanout[bit].append(out_bit)

    def connections(self, cell_name, cell):
        directions = cell.get("port_directions")
        if not directions:
            raise NetlistError(f"cell {cell_name} ({cell['type']}) has no pin directions")
        inputs, outputs = {}, {}
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                outputs[pin] = bits
            elif directions.get(pin) == "input":
                inputs[pin] = bits
            else:
                raise NetlistError(f"cell {cell_name} ({cell['type']}) pin {pin} is neither input nor output")
        return inputs, outputs

    def add_combinational(self, cell_name, cell):
        kind = cell["type"]
        inputs, outputs = self.connections(cell_name, cell)
        if kind in GATES:
            every = [bit for bits in inputs.values() for bit in bits]
            for bits in outputs.values():
                for bit in bits:
                    self.drive(bit, cell_name, every)
            return
        if kind in BITWISE or kind == "$mux" or kind == "$pmux":
            width = len(outputs["Y"])
            a = inputs.get("A", [])
            b = inputs.get("B", [])
            select = inputs.get("S", [])
            for index, bit in enumerate(outputs["Y"]):
                if kind == "$pmux":
                    sources = [a[index]] + b[index::width] + select
                elif kind == "$mux":
                    sources = [a[index], b[index]] + select
                elif kind == "$bwmux":
                    sources = [a[index], b[index], select[index]]
                else:
                    # Narrower operands are extended from their top bit
                    sources = [a[min(index, len(a) - 1)]] if a else []
                    if b:
                        sources.append(b[min(index, len(b) - 1)])
                self.drive(bit, cell_name, sources)
            return
        if kind in CARRY:
            others = [bit for pin, bits in inputs.items() if pin not in ("A", "B") for bit in bits]
            a = inputs.get("A", [])
            b = inputs.get("B", [])
            for bits in outputs.values():
                for index, bit in enumerate(bits):
                    # A carry runs upwards, and a sign fills from the top bit
                    self.drive(bit, cell_name, a[: index + 1] + a[-1:] + b[: index + 1] + b[-1:] + others)
            return
        if kind in WHOLE:
            every = [bit for bits in inputs.values() for bit in bits]
            for bits in outputs.values():
                for bit in bits:
                    self.drive(bit, cell_name, every)
            return
        raise NetlistError(f"unknown cell type {kind} ({cell_name})")

    def drive(self, bit, cell_name, sources):
        if not isinstance(bit, int):
            return
        if bit in self.depends or bit in self.seq_driver:
            raise NetlistError(f"net {self.net_name(bit)} has two drivers, one of them {cell_name}")
        self.depends[bit] = [source for source in sources if isinstance(source, int)]

    def add_sequential(self, cell_name, cell, roles, boundary_async):
        inputs, outputs = self.connections(cell_name, cell)
        pins = {}
        for pin, bits in inputs.items():
            if roles is not None:
                role = roles.get(pin, "data")
            else:
                role = "async control" if pin in boundary_async else "data"
            pins[pin] = (role, bits)
        out_bits = [bit for bits in outputs.values() for bit in bits]
        self.sequential[cell_name] = {"type": cell["type"], "pins": pins, "outputs": out_bits}
        for index, bit in enumerate(out_bits):
            if isinstance(bit, int):
                if bit in self.depends or bit in self.seq_driver:
                    raise NetlistError(f"net {self.net_name(bit)} has two drivers, one of them {cell_name}")
                self.seq_driver[bit] = (cell_name, index)

    def pins_of_bit(self, cell_name, index, asynchronous):
        """Input pins of a sequential cell that steer output bit index, by role."""
        cell = self.sequential[cell_name]
        width = len(cell["outputs"])
        for pin, (role, bits) in cell["pins"].items():
            if (role in ASYNC_ROLES or role == "async control") != asynchronous:
                continue
            if len(bits) == width and width > 1:
                yield pin, role, [bits[index]]
            else:
                yield pin, role, bits

    def net_name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        name, index, width = min(names, key=lambda entry: (entry[0].count("."), len(entry[0])))
        return name if width == 1 else f"{name}[{index}]"

    def flop_name(self, bit):
        """Hierarchical name of the flop driving bit: its register, else its instance, else the deepest net."""
        cell_name, _ = self.seq_driver[bit]
        names = self.names.get(bit, [])
        register = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
        for name, index, width in names:
            if name == register:
                return name if width == 1 else f"{name}[{index}]"
        # A library cell flattened into its model keeps the instance name in front of the model's own
        instance = cell_name[len("$flatten\\"):] if cell_name.startswith("$flatten\\") else cell_name
        if ".$" in instance:
            instance = instance[: instance.rindex(".$")]
        if not instance.startswith("$"):
            return instance
        if names:
            name, index, width = max(names, key=lambda entry: (entry[0].count("."), -len(entry[0])))
            return name if width == 1 else f"{name}[{index}]"
        return cell_name


def reach_forward(netlist, start_bits):
    """Every bit that the start bits can move between clock edges, with the step that reached it."""
    parent = {bit: None for bit in start_bits}
    queue = collections.deque(start_bits)
    async_users = collections.defaultdict(list)
    for cell_name in netlist.sequential:
        for index in range(len(netlist.sequential[cell_name]["outputs"])):
            for pin, role, bits in netlist.pins_of_bit(cell_name, index, True):
                for bit in bits:
                    if isinstance(bit, int):
                        async_users[bit].append((cell_name, index, pin, role))
    while queue:
        bit = queue.popleft()
        for out_bit in netlist.fanout.get(bit, ()):
            if out_bit not in parent:
                parent[out_bit] = (bit, None)
                queue.append(out_bit)
        for cell_name, index, pin, role in async_users.get(bit, ()):
            out_bit = netlist.sequential[cell_name]["outputs"][index]
            if isinstance(out_bit, int) and out_bit not in parent:
                parent[out_bit] = (bit, (cell_name, pin, role))
                queue.append(out_bit)
    return parent


def cone(netlist, start_bits):
    """Backward through combinational cells: the bits met in order and the sequential outputs that end it."""
    seen = []
    visited = set()
    ends = []
    queue = collections.deque(bit for bit in start_bits if isinstance(bit, int))
    while queue:
        bit = queue.popleft()
        if bit in visited:
            continue
        visited.add(bit)
        seen.append(bit)
        if bit in netlist.depends:
            queue.extend(netlist.depends[bit])
        elif bit in netlist.seq_driver:
            ends.append(bit)
        elif bit not in netlist.input_bits:
            raise NetlistError(f"{netlist.net_name(bit)} has no driver")
    return seen, ends


def describe(netlist, parent, bit, reset_name):
    """The met bit and its way back to the reset port, named nets only."""
    steps = []
    while parent.get(bit) is not None:
        source, hop = parent[bit]
        if hop is not None:
            _, _, role = hop
            steps.append(f"{netlist.flop_name(bit)} [{role}]")
        elif netlist.names.get(bit):
            steps.append(netlist.net_name(bit))
        bit = source
    steps.append(reset_name)
    unique = []
    for step in steps:
        if not unique or unique[-1] != step:
            unique.append(step)
    if len(unique) > 7:
        unique = unique[:4] + ["..."] + unique[-2:]
    return " <- ".join(unique)


def port_bits(netlist, name):
    port = netlist.ports.get(name)
    if port is None:
        raise NetlistError(f"port {name} missing")
    bits = port["bits"]
    return [(name if len(bits) == 1 else f"{name}[{index}]", bit) for index, bit in enumerate(bits)]


def judge_flop(netlist, parent, bit, reset_name):
    """The first reason why the flop driving bit moves with the reset, or None."""
    cell_name, index = netlist.seq_driver[bit]
    if bit in parent:
        source, (_, pin, role) = parent[bit]
        return f"{pin} ({role}) in S: {describe(netlist, parent, source, reset_name)}"
    for pin, role, bits in netlist.pins_of_bit(cell_name, index, False):
        seen, _ = cone(netlist, bits)
        for met in seen:
            if met in parent:
                return f"{pin} cone meets {describe(netlist, parent, met, reset_name)}"
    return None


def async_sources(netlist, allowed, bit):
    """Allowed reset ports that reach an asynchronous pin of the flop driving bit."""
    cell_name, index = netlist.seq_driver[bit]
    found = []
    for _, role, bits in netlist.pins_of_bit(cell_name, index, True):
        if role == "clock":
            continue
        for name, reached in allowed.items():
            if any(isinstance(pin_bit, int) and pin_bit in reached for pin_bit in bits) and name not in found:
                found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", required=True, help="reset port whose reach is judged")
    parser.add_argument("--allowed", nargs="*", default=[], help="reset ports that may clear outputs at once")
    parser.add_argument("--outputs", nargs="+", required=True, help="output ports that must be present")
    parser.add_argument("--constant", nargs="*", default=[], help="output ports tied off in this netlist")
    parser.add_argument("--boundary", nargs="*", default=[],
                        help="cell types without a model, taken as sequential, as TYPE or TYPE:ASYNC_PIN,...")
    parser.add_argument("--kind", default="RTL", help="what the netlist was read from, for the constant ports")
    parser.add_argument("--label", default="", help="name of the netlist in the summary line")
    args = parser.parse_args()

    boundaries = {}
    for entry in args.boundary:
        kind, _, pins = entry.partition(":")
        boundaries[kind] = tuple(pin for pin in pins.split(",") if pin)

    try:
        with open(args.netlist) as handle:
            try:
                design = json.load(handle)
            except json.JSONDecodeError as error:
                raise NetlistError(f"unparsed JSON, {error}")
        module = design.get("modules", {}).get(args.top)
        if module is None:
            raise NetlistError(f"module {args.top} missing")
        netlist = Netlist(module, boundaries)

        reset_bits = [bit for _, bit in port_bits(netlist, args.reset) if isinstance(bit, int)]
        if not reset_bits:
            raise NetlistError(f"port {args.reset} is constant")
        parent = reach_forward(netlist, reset_bits)
        allowed = {}
        for name in args.allowed:
            bits = [bit for _, bit in port_bits(netlist, name) if isinstance(bit, int)]
            allowed[name] = reach_forward(netlist, bits)

        outputs = [name for name, port in netlist.ports.items() if port.get("direction") == "output"]
        for name in args.outputs + args.constant:
            if name not in outputs:
                raise NetlistError(f"output port {name} missing")
        unexpected = [name for name in outputs if name not in args.outputs + args.constant]
        if unexpected:
            raise NetlistError(f"output ports not listed: {' '.join(unexpected)}")

        passed = failed = 0
        for port in outputs:
            bits = port_bits(netlist, port)
            if port in args.constant and all(not isinstance(bit, int) for _, bit in bits):
                print(f"{port}: constant in the {args.kind}, not judged")
                continue
            for bit_name, bit in bits:
                if not isinstance(bit, int):
                    print(f"FAIL  {bit_name}  -  tied to constant {bit}, which the port list does not allow")
                    failed += 1
                    continue
                seen, ends = cone(netlist, [bit])
                reason = None
                for met in seen:
                    if met in parent and met not in ends:
                        reason = f"port cone meets {describe(netlist, parent, met, args.reset)}"
                        break
                if not ends:
                    reason = reason or "driven by no flop"
                flops = []
                for end in ends:
                    flops.append(netlist.flop_name(end))
                    if reason is None:
                        verdict = judge_flop(netlist, parent, end, args.reset)
                        if verdict is not None:
                            reason = verdict if len(ends) == 1 else f"{netlist.flop_name(end)} {verdict}"
                flop_text = ", ".join(flops) or "-"
                if reason is None:
                    clears = sorted({name for end in ends for name in async_sources(netlist, allowed, end)})
                    note = f"  async from {', '.join(clears)} only" if clears else ""
                    print(f"PASS  {bit_name}  {flop_text}{note}")
                    passed += 1
                else:
                    print(f"FAIL  {bit_name}  {flop_text}  {reason}")
                    failed += 1
    except (OSError, ValueError, KeyError, IndexError, TypeError, NetlistError) as error:
        print(f"port_reset: ERROR {args.netlist}: {error}")
        return 2

    if passed + failed == 0:
        print(f"port_reset: ERROR {args.netlist}: no output bit judged")
        return 2
    label = f" {args.label}" if args.label else ""
    verdict = "FAIL" if failed else "PASS"
    print(f"port_reset{label}: {verdict}, {passed} port bits pass, {failed} fail, S holds {len(parent)} net bits "
          f"from {args.reset}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
