#!/usr/bin/env python3
"""Own check of the hand-off views: abstract, timing models and written constraints."""

import argparse
import bisect
import re
import sys

EDGES = ("west", "east", "south", "north")


class Unreadable(Exception):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    while True:
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unreadable(f"Liberty: cannot read at '{text[position:position + 40]}'")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield ("string", quoted[1:-1])
        elif mark is not None:
            yield (mark, mark)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.names[0] if self.names else ""


def parse_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("Liberty: the file ends inside a group")
        token = tokens[position]
        if expected and token[0] != expected:
            raise Unreadable(f"Liberty: expected '{expected}' and found '{token[1]}' (token {position})")
        position += 1
        return token

    def arguments():
        values = []
        take("(")
        while tokens[position][0] != ")":
            kind, value = take()
            if kind in ("word", "string"):
                values.append(value)
            elif kind != ",":
                raise Unreadable(f"Liberty: '{value}' inside an argument list")
        take(")")
        return values

    def body(group):
        take("{")
        while tokens[position][0] != "}":
            kind, word = take("word")
            if tokens[position][0] == ":":
                take(":")
                value_kind, value = take()
                if value_kind not in ("word", "string"):
                    raise Unreadable(f"Liberty: attribute {word} has no value")
                if tokens[position][0] == ";":
                    take(";")
                group.attributes[word] = value
            elif tokens[position][0] == "(":
                values = arguments()
                if tokens[position][0] == "{":
                    child = Group(word, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position][0] == ";":
                        take(";")
                    group.complex.setdefault(word, []).append(values)
            else:
                raise Unreadable(f"Liberty: '{word}' is neither an attribute nor a group")
        take("}")

    kind, word = take("word")
    if word != "library":
        raise Unreadable("Liberty: the file does not begin with a library group")
    library = Group(word, arguments())
    body(library)
    if position != len(tokens):
        raise Unreadable("Liberty: text after the library group")
    return library


def numbers(text):
    try:
        return [float(item) for item in text.replace(" ", "").split(",") if item != ""]
    except ValueError as error:
        raise Unreadable(f"Liberty: not a number list '{text}'") from error


class Table:
    def __init__(self, group, templates):
        template = group.name()
        variables, indices = [], []
        if template != "scalar":
            if template not in templates:
                raise Unreadable(f"Liberty: unknown template {template}")
            variables, indices = templates[template]
            indices = list(indices)
        for number in (1, 2):
            if f"index_{number}" in group.complex:
                indices[number - 1] = numbers(group.complex[f"index_{number}"][0][0])
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not rows:
            raise Unreadable(f"Liberty: table {group.kind} has no values")
        if len(variables) == 2:
            if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
                raise Unreadable(f"Liberty: table {group.kind} does not fit its template {template}")
        elif len(variables) == 1:
            if len(rows) != 1 or len(rows[0]) != len(indices[0]):
                raise Unreadable(f"Liberty: table {group.kind} does not fit its template {template}")
        self.variables, self.indices, self.rows = variables, indices, rows

    def at(self, point):
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def model_figures(library, point_of):
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        indices = [numbers(template.complex[f"index_{n}"][0][0]) for n in range(1, len(variables) + 1)]
        templates[template.name()] = (variables, indices)
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"Liberty: {len(cells)} cells, not one")
    cell = cells[0]
    pins = {}
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name()] = (pin, bus)
    for pin in cell.children("pin"):
        pins[pin.name()] = (pin, None)

    figures, clocks = {}, set()
    for name, (pin, bus) in pins.items():
        direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        if pin.attributes.get("clock") == "true":
            clocks.add(name)
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                label = "setup" if kind in ("setup_rising", "recovery_rising") else "hold"
                for table in timing.groups:
                    if table.kind not in ("rise_constraint", "fall_constraint"):
                        raise Unreadable(f"Liberty: {name} {kind} has a {table.kind} table")
                    edge = table.kind.split("_")[0]
                    value = Table(table, templates).at(point_of(name, related, edge, direction))
                    key = (label, name, edge, related)
                    figures[key] = max(value, figures.get(key, value))
            elif kind == "rising_edge":
                label = "early" if "sdf_cond" in timing.attributes else "late"
                for table in timing.groups:
                    if table.kind in ("rise_transition", "fall_transition"):
                        continue
                    if table.kind not in ("cell_rise", "cell_fall"):
                        raise Unreadable(f"Liberty: {name} {kind} has a {table.kind} table")
                    edge = table.kind.split("_")[1]
                    key = (label, name, edge, related)
                    if key in figures:
                        raise Unreadable(f"Liberty: {name} has two {label} arcs from {related}")
                    figures[key] = Table(table, templates).at(point_of(name, related, edge, direction))
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                if kind.endswith("clock_tree_path"):
                    for table in timing.children("cell_rise"):
                        key = ("tree_" + kind.split("_")[0], name, "rise", name)
                        figures[key] = Table(table, templates).at(point_of(name, name, "rise", "input"))
            else:
                raise Unreadable(f"Liberty: {name} has a {kind} arc, which the check does not compare")
    return cell, pins, figures, clocks


# Written constraints

def sdc_lines(path):
    joined, pending = [], ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    return [line for line in joined if line.strip() and not line.lstrip().startswith("#")]


def sdc_facts(path):
    derates, loads, clocks = {}, {}, {}
    for line in sdc_lines(path):
        words = line.split()
        if words[0] == "set_timing_derate":
            if len(words) != 3 or words[1] not in ("-early", "-late"):
                raise Unreadable(f"SDC: a derate that the check cannot apply: {line}")
            derates[words[1][1:]] = float(words[2])
        elif words[0] == "set_load":
            match = re.fullmatch(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line.strip())
            if not match:
                raise Unreadable(f"SDC: cannot read {line}")
            loads[match.group(2)] = float(match.group(1))
        elif words[0] in ("create_clock", "create_generated_clock"):
            name = re.search(r"-name (\S+)", line)
            port = re.search(r"\[get_ports \{(\S+)\}\]\s*$", line)
            if not name or not port:
                raise Unreadable(f"SDC: cannot read {line}")
            clocks[name.group(1)] = port.group(1)
    for side in ("early", "late"):
        derates.setdefault(side, 1.0)
    return derates, loads, clocks


def read_figures(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or rows[-1] != ["end"]:
        raise Unreadable(f"{path} does not end with its end line: the timing session stopped early")
    ports, figures, clocks, insertion, through, unannotated = {}, {}, {}, {}, [], []
    unannotated_count = None
    for row in rows[:-1]:
        if row[0] == "port":
            ports[row[1]] = (row[2], float(row[3]), float(row[4]))
        elif row[0] == "clock":
            clocks[row[1]] = row[2]
        elif row[0] in ("setup", "hold", "late", "early"):
            figures[(row[0], row[1], row[2], row[3])] = (float(row[4]), row[5])
        elif row[0] == "insertion":
            insertion[row[1]] = [float(value) for value in row[2:]]
        elif row[0] == "through":
            through.append(row[1:])
        elif row[0] == "unannotated_count":
            unannotated_count = int(row[1])
        elif row[0] == "unannotated":
            unannotated.append((row[1], int(row[2])))
        else:
            raise Unreadable(f"{path}: unknown line {row}")
    if unannotated_count is None or unannotated_count != len(unannotated):
        raise Unreadable(f"{path}: the list of drivers without parasitics is incomplete")
    return ports, figures, clocks, insertion, through, unannotated


def corner_conditions(corner):
    match = re.fullmatch(r"\w+_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not match:
        raise Unreadable(f"corner name {corner} gives no voltage and temperature")
    voltage = float(f"{match.group(1)}.{match.group(2)}")
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    return voltage, temperature


def check_liberty(arguments):
    failures, summary = [], []
    derates, loads, sdc_clocks = sdc_facts(arguments.sdc)
    for corner, liberty_path, figures_path in arguments.view:
        ports, own, clocks, insertion, through, unannotated = read_figures(figures_path)
        clock_ports = {clocks[name]: name for name in clocks}

        def point_of(pin, related, edge, direction):
            if pin not in ports:
                raise Unreadable(f"Liberty pin {pin} is no port of the netlist")
            clock_slew = ports[related][1] if related in ports else 0.0
            own_slew = ports[pin][1 if edge == "rise" else 2]
            capacitance = pin_capacitance.get((pin, edge), 0.0) + loads.get(pin, 0.0)
            return {"related_pin_transition": clock_slew, "constrained_pin_transition": own_slew,
                    "input_net_transition": clock_slew, "total_output_net_capacitance": capacitance}

        library = parse_liberty(liberty_path)
        pin_capacitance = {}
        for cell in library.children("cell"):
            for pin in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
                for edge in ("rise", "fall"):
                    value = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
                    if value is not None:
                        pin_capacitance[(pin.name(), edge)] = float(value)
        cell, pins, model, model_clocks = model_figures(library, point_of)

        voltage, temperature = corner_conditions(corner)
        if abs(float(library.attributes.get("nom_voltage", "nan")) - voltage) > 1e-6 \
                or abs(float(library.attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
            failures.append(f"{corner}: the Liberty is at {library.attributes.get('nom_voltage')} V and "
                            f"{library.attributes.get('nom_temperature')} C, not at its corner")
        if cell.name() != "harrisite_tap":
            failures.append(f"{corner}: the Liberty cell is {cell.name()}")
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing or extra:
            failures.append(f"{corner}: Liberty pins differ from the netlist's ports: missing {missing[:5]}, extra {extra[:5]}")
        for port, clock in sorted(clock_ports.items()):
            if port not in model_clocks:
                failures.append(f"{corner}: {port} is the port of {clock} but no clock pin in the Liberty")
        for name, pins in unannotated:
            if pins:
                failures.append(f"{corner}: {name} drives {pins} loads and has no parasitics in the SPEF")
        summary.append(f"spef {corner}: {len(unannotated)} drivers without parasitics "
                       f"({', '.join(name for name, _ in unannotated) or 'none'}), "
                       f"{sum(1 for _, pins in unannotated if pins)} of them with loads")
        for item in through:
            failures.append(f"{corner}: a path from {item[0]} ({item[1]}) reaches output {item[2]}, which the check "
                            "does not compare")

        worst = {}
        keys = set(model) | {(kind, pin, edge, clocks[clock]) for kind, pin, edge, clock in own}
        own_by_port = {(kind, pin, edge, clocks[clock]): value for (kind, pin, edge, clock), value in own.items()}
        for key in sorted(keys):
            kind = key[0]
            if kind.startswith("tree_"):
                continue
            name = f"{corner} {kind} {key[1]} {key[2]} against {key[3]}"
            if key not in model:
                failures.append(f"{name}: the block has {own_by_port[key][0]:.4f} ns at {own_by_port[key][1]}, the Liberty nothing")
                continue
            if key not in own_by_port:
                failures.append(f"{name}: the Liberty has {model[key]:.4f} ns, the block no path")
                continue
            # Delay arcs of the model carry no derate: the chip's timer derates them as it does every cell.
            scale = derates["late"] if kind == "late" else derates["early"] if kind == "early" else 1.0
            expected = model[key] * scale
            value, endpoint = own_by_port[key]
            difference = (expected - value) * 1000.0
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, key[1], key[2], endpoint)
            if abs(difference) > arguments.tolerance_ps:
                failures.append(f"{name}: Liberty {expected:.4f} ns, block {value:.4f} ns at {endpoint}, "
                                f"{difference:+.1f} ps")
        for kind in ("setup", "hold", "late", "early"):
            if kind in worst:
                difference, pin, edge, endpoint = worst[kind]
                count = sum(1 for key in model if key[0] == kind)
                summary.append(f"liberty {corner} {kind:5s} {count:4d} arcs, worst {difference:+6.1f} ps ({pin} {edge})")
            else:
                failures.append(f"{corner}: no {kind} figures at all")
        for clock, values in sorted(insertion.items()):
            port = clocks[clock]
            tree_early = model.get(("tree_min", port, "rise", port))
            tree_late = model.get(("tree_max", port, "rise", port))
            if tree_early is None or tree_late is None:
                failures.append(f"{corner}: {port} has no clock tree arcs in the Liberty")
                continue
            count, first, early_mean, late_mean, last = values
            summary.append(f"insertion {corner} {clock:8s} Liberty {tree_early:.3f} to {tree_late:.3f} ns, "
                           f"block {first:.3f} to {last:.3f} ns (mean {early_mean:.3f} early, {late_mean:.3f} late, "
                           f"{int(count)} registers)")
    return summary, failures


# Abstract

def parse_lef(path):
    macro, pins, obstructions, size, layers_used = None, {}, set(), None, set()
    state, pin, port_layer = "top", None, None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END") and macro is None:
                continue
            if words[0] == "MACRO":
                macro, state = words[1], "macro"
                continue
            if words == ["END", "LIBRARY"]:
                state = "done"
                continue
            raise Unreadable(f"{where}: cannot read '{line}'")
        elif state == "macro":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                state = "pin"
            elif words[0] == "OBS":
                state, port_layer = "obs", None
            elif words == ["END", macro]:
                state = "top"
            else:
                raise Unreadable(f"{where}: cannot read '{line}'")
        elif state == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0].startswith("ANTENNA") or words[0] == "SHAPE":
                continue
            elif words[0] == "PORT":
                state, port_layer = "port", None
            elif words == ["END", pin["name"]]:
                state = "macro"
            else:
                raise Unreadable(f"{where}: cannot read '{line}'")
        elif state in ("port", "obs"):
            if words[0] == "LAYER":
                port_layer = words[1]
                layers_used.add(port_layer)
                if state == "obs":
                    obstructions.add(port_layer)
            elif words[0] == "RECT":
                if port_layer is None:
                    raise Unreadable(f"{where}: a rectangle before any layer")
                box = tuple(round(float(value), 4) for value in words[1:5])
                if state == "port":
                    pin["shapes"].append((port_layer, box))
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise Unreadable(f"{where}: cannot read '{line}'")
        else:
            raise Unreadable(f"{where}: text after END LIBRARY")
    if state != "done" or macro is None or size is None:
        raise Unreadable(f"{path}: no complete MACRO with a SIZE")
    return macro, size, pins, obstructions, layers_used


def parse_def_pins(path):
    scale, die, pins = None, None, {}
    section, text = None, []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END PINS"):
                break
            elif section == "pins":
                text.append(line)
    if scale is None or die is None or not text:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    for entry in " ".join(text).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        if not name:
            raise Unreadable(f"{path}: cannot read pin '{entry[:60]}'")
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not direction or not place or not shapes:
            raise Unreadable(f"{path}: pin {name.group(1)} has no direction, place or shape")
        if place.group(3) != "N":
            raise Unreadable(f"{path}: pin {name.group(1)} is turned {place.group(3)}, which the check does not read")
        x, y = float(place.group(1)), float(place.group(2))
        boxes = []
        for layer, *corner in shapes:
            x0, y0, x1, y1 = (float(value) for value in corner)
            boxes.append((layer, tuple(round(value / scale, 4) for value in (x + x0, y + y0, x + x1, y + y1))))
        pins[name.group(1).replace("\\", "")] = {
            "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": boxes}
    die_um = tuple(value / scale for value in die)
    return die_um, pins


def netlist_ports(path):
    ports = {}
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
        if not match:
            continue
        kind, high, low, name = match.groups()
        if high is None:
            ports[name] = kind
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = kind
    if not ports:
        raise Unreadable(f"{path}: no port declarations")
    return ports


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    touching = [edge for edge, hit in zip(EDGES, (x0 <= 0, x1 >= width, y0 <= 0, y1 >= height)) if hit]
    return touching[0] if len(touching) == 1 else "none" if not touching else "+".join(touching)


def check_lef(arguments):
    failures, summary = [], []
    macro, size, pins, obstructions, layers_used = parse_lef(arguments.lef)
    die, def_pins = parse_def_pins(arguments.def_file)
    timing_ports = netlist_ports(arguments.netlist)
    supply_ports = netlist_ports(arguments.pg_netlist)
    direction_words = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

    if macro != "harrisite_tap":
        failures.append(f"the macro is {macro}")
    outline = (die[2] - die[0], die[3] - die[1])
    if die[0] != 0 or die[1] != 0 or any(abs(a - b) > 1e-6 for a, b in zip(size, outline)):
        failures.append(f"SIZE {size[0]} BY {size[1]}, the DEF's die {die}")

    signal = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name in def_pins if name not in signal}
    for name in sorted(set(def_pins) - set(pins)):
        failures.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(pins) - set(def_pins)):
        failures.append(f"{name}: in the LEF, not in the DEF")
    for name in sorted(signal ^ set(timing_ports)):
        failures.append(f"{name}: a signal pin of {'the DEF only' if name in signal else 'the timing netlist only'}")
    for name in sorted((signal | supplies) ^ set(supply_ports)):
        failures.append(f"{name}: {'not' if name not in supply_ports else 'only'} in the LVS netlist's ports")

    edges = {}
    for name in sorted(set(pins) & set(def_pins)):
        pin, drawn = pins[name], def_pins[name]
        if pin["direction"] != drawn["direction"]:
            failures.append(f"{name}: direction {pin['direction']} in the LEF, {drawn['direction']} in the DEF")
        for ports in (timing_ports, supply_ports):
            if name in ports and direction_words.get(pin["direction"]) != ports[name]:
                failures.append(f"{name}: direction {pin['direction']} in the LEF, {ports[name]} in a netlist")
        if (pin["use"] or "SIGNAL") != drawn["use"]:
            failures.append(f"{name}: use {pin['use']} in the LEF, {drawn['use']} in the DEF")
        if sorted(pin["shapes"]) != sorted(drawn["shapes"]):
            lef_only = sorted(set(pin["shapes"]) - set(drawn["shapes"]))
            def_only = sorted(set(drawn["shapes"]) - set(pin["shapes"]))
            failures.append(f"{name}: shapes differ, {len(lef_only)} of the LEF's not drawn (first {lef_only[:1]}), "
                            f"{len(def_only)} of the DEF's not in the LEF (first {def_only[:1]})")
        if name in signal:
            lef_edges = {edge_of(box, size) for _, box in pin["shapes"]}
            def_edges = {edge_of(box, outline) for _, box in drawn["shapes"]}
            if lef_edges != def_edges or len(def_edges) != 1:
                failures.append(f"{name}: edge {'/'.join(sorted(lef_edges))} in the LEF, "
                                f"{'/'.join(sorted(def_edges))} in the DEF")
            edges.setdefault("/".join(sorted(def_edges)), []).append(name)
            if any(layer not in arguments.signal_layers for layer, _ in pin["shapes"]):
                failures.append(f"{name}: pin layer outside {arguments.signal_layers}")
        elif any(layer != arguments.supply_layer for layer, _ in pin["shapes"]):
            failures.append(f"{name}: supply pin off {arguments.supply_layer}")

    for layer in arguments.signal_layers + [arguments.supply_layer]:
        if layer not in obstructions:
            failures.append(f"no obstruction on {layer}")
    for layer in sorted(layers_used):
        if layer in arguments.free_layers:
            failures.append(f"the LEF draws on {layer}, which the chip routes over")

    summary.append(f"lef {macro} {size[0]} x {size[1]} um, {len(signal)} signal pins "
                   f"({', '.join(f'{edge} {len(names)}' for edge, names in sorted(edges.items()))}), "
                   f"{len(supplies)} supply pins, obstructions on {', '.join(sorted(obstructions))}")
    for name in sorted(supplies):
        if name in pins:
            boxes = sorted(box for _, box in pins[name]["shapes"])
            widths = sorted({round(box[2] - box[0], 4) for box in boxes})
            pitches = sorted({round(b[0] - a[0], 4) for a, b in zip(boxes, boxes[1:])})
            summary.append(f"lef supply {name}: {len(boxes)} straps on {arguments.supply_layer}, width {widths} um, "
                           f"pitch {pitches} um, x {boxes[0][0]} to {boxes[-1][2]} um")
    return summary, failures


# Written constraints read back

def check_sdc(arguments):
    failures, summary = [], []
    for item in arguments.mode:
        if len(item) < 3:
            raise Unreadable("--mode wants a mode, its SDC and at least one read-back log")
        mode, sdc_path, log_paths = item[0], item[1], item[2:]
        lines = sdc_lines(sdc_path)
        for line in lines:
            word = line.split()[0]
            if word in ("source", "read_sdc", "include", "package", "load", "exec", "proc"):
                failures.append(f"{mode}: the SDC runs '{word}': {line[:80]}")
            bare = re.sub(r"\{[^{}]*\}", "{}", line)
            if re.search(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|\$|\[expr", bare):
                failures.append(f"{mode}: the SDC still computes or names the helper: {line[:80]}")
        delays = [line for line in lines if line.split()[0] in ("set_input_delay", "set_output_delay")]
        for line in delays:
            if not re.match(r"set_(input|output)_delay -?\d+(\.\d+)? ", line):
                failures.append(f"{mode}: a port delay that is no number: {line[:80]}")
        clocks = sorted(re.search(r"-name (\S+)", line).group(1) for line in lines
                        if line.split()[0] in ("create_clock", "create_generated_clock"))
        if not delays or not clocks:
            failures.append(f"{mode}: no clocks or no port delays in {sdc_path}")
        for log_path in log_paths:
            text = open(log_path).read()
            verdict = re.search(r"^readback clocks (\d+) delays (\d+) helper (\d+)$", text, re.M)
            if not verdict:
                failures.append(f"{mode}: {log_path} has no verdict line, so the SDC did not read back")
                continue
            for line in text.splitlines():
                if re.search(r"\b(Error|Warning)\b", line):
                    failures.append(f"{mode}: {log_path}: {line.strip()}")
            count, ported, helper = (int(value) for value in verdict.groups())
            if count != len(clocks):
                failures.append(f"{mode}: {count} clocks read back, the file creates {len(clocks)}")
            if ported != len(delays):
                failures.append(f"{mode}: {ported} port delays read back, the file sets {len(delays)}")
            if helper:
                failures.append(f"{mode}: the sign-off helper's procedures exist after reading the SDC")
        summary.append(f"sdc {mode}: clocks {', '.join(clocks)}, {len(delays)} port delays as numbers, "
                       f"read back in {len(log_paths)} sessions")
    return summary, failures


# Bad cases, made from a good view by one edit

def edit_view(arguments):
    case = [line.split() for line in open(arguments.case) if line.strip() and not line.startswith("#")]
    text = open(arguments.input).read()
    for words in case:
        if words[0] == "expect":
            continue
        if words[0] == "remove_pin":
            text, count = re.subn(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(words[1]), re.escape(words[1])),
                                  "\n", text, flags=re.S)
        elif words[0] == "move_pin":
            name, edge = words[1], words[2]
            size = re.search(r"SIZE (\S+) BY (\S+)", text)
            width, height = float(size.group(1)), float(size.group(2))
            box = {"north": (100.0, height - 0.72, 100.2, height), "south": (100.0, 0.0, 100.2, 0.72),
                   "west": (0.0, 100.0, 0.72, 100.2), "east": (width - 0.72, 100.0, width, 100.2)}[edge]

            def move(match):
                return re.sub(r"RECT\s+[-\d. ]+;", "RECT  %g %g %g %g ;" % box, match.group(0), count=1)
            text, count = re.subn(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(name), re.escape(name)), move, text,
                                  flags=re.S)
        elif words[0] == "shift_constraint":
            name, kind, table, shift = words[1], words[2], words[3], float(words[4])
            pin = re.search(r'\n    pin\("%s"\) \{\n.*?\n    \}\n' % re.escape(name), text, flags=re.S)
            if not pin:
                raise Unreadable(f"case: no pin {name}")
            block = pin.group(0)
            timing = re.search(r"timing\(\) \{\s*related_pin : \"[^\"]+\";\s*timing_type : %s;.*?\n      \}"
                               % re.escape(kind), block, flags=re.S)
            if not timing:
                raise Unreadable(f"case: {name} has no {kind} arc")

            def shifted(match):
                values = [float(value) + shift for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", match.group(1))]
                return 'values("%s")' % '",\\\n "'.join(",".join(f"{value:.5f}" for value in values[i:i + 9])
                                                       for i in range(0, len(values), 9))
            arc = timing.group(0)
            table_match = re.search(r"%s\([^)]*\) \{\s*(values\(.*?\);)" % table, arc, flags=re.S)
            if not table_match:
                raise Unreadable(f"case: {name} {kind} has no {table}")
            new_values = re.sub(r'values\((.*?)\);', lambda m: shifted(m) + ";", table_match.group(1), flags=re.S)
            new_arc = arc.replace(table_match.group(1), new_values, 1)
            text = text.replace(block, block.replace(arc, new_arc, 1), 1)
            count = 1
        else:
            raise Unreadable(f"case: unknown edit {words[0]}")
        if count != 1:
            raise Unreadable(f"case: the edit '{' '.join(words)}' matched {count} times")
    open(arguments.output, "w").write(text)
    return [f"edited {arguments.input} by {arguments.case} into {arguments.output}"], []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--pg-netlist", required=True)
    lef.add_argument("--signal-layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
    lef.add_argument("--supply-layer", default="TopMetal1")
    lef.add_argument("--free-layers", nargs="+", default=["TopMetal2"])
    lef.set_defaults(run=check_lef)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--view", nargs=3, action="append", required=True, metavar=("CORNER", "LIBERTY", "FIGURES"))
    liberty.add_argument("--sdc", required=True)
    liberty.add_argument("--tolerance-ps", type=float, required=True)
    liberty.set_defaults(run=check_liberty)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--mode", nargs="+", action="append", required=True, metavar="MODE SDC LOG")
    sdc.set_defaults(run=check_sdc)
    edit = commands.add_parser("edit")
    edit.add_argument("case")
    edit.add_argument("input")
    edit.add_argument("output")
    edit.set_defaults(run=edit_view)
    arguments = parser.parse_args()

    try:
        summary, failures = arguments.run(arguments)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check-views {arguments.command} FAIL: cannot check: {error}")
        return 2
    for line in summary:
        print(line)
    for line in failures:
        print(f"FAIL {line}")
    print(f"check-views {arguments.command}: {'FAIL, ' + str(len(failures)) + ' items' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
