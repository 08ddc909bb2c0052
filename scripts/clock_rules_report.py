#!/usr/bin/env python3
"""Nets and layers that take a non-default rule in a routed DEF, with the rule's widths and spacings."""

import argparse
import math
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "XTALK", "SHIELDNET", "ORIGINAL", "FIXEDBUMP",
           "FREQUENCY", "PROPERTY"}


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(path, layer_types, via_layers):
    """Layer types and the layers of each fixed via of a technology LEF."""
    block = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if block is None:
                if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and len(words) > 1:
                    block = (key, words[1])
                    if key == "VIA":
                        via_layers[words[1]] = []
                elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = (key, key)
                continue
            kind, name = block
            if key == "END" and len(words) > 1 and words[1].upper() == name.upper():
                block = None
            elif kind == "LAYER" and key == "TYPE" and len(words) > 1:
                layer_types[name] = words[1].upper()
            elif kind == "VIA" and key == "LAYER" and len(words) > 1 and words[1] not in via_layers[name]:
                via_layers[name].append(words[1])
    if block is not None:
        raise ParseError(f"{path}: {block[0]} {block[1]} has no END")


def statements(stream, state):
    """Statements of a DEF section as token lists, up to the END line of the section."""
    tokens = []
    for line in stream:
        state["line"] += 1
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            return
        if not tokens:
            state["start"] = state["line"]
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise ParseError("the file ends inside a section")


def expect(tokens, index, word):
    if index >= len(tokens) or tokens[index] != word:
        found = tokens[index] if index < len(tokens) else "the end of the statement"
        raise ParseError(f"expected {word}, found {found}")


def number(token):
    try:
        return int(token)
    except ValueError:
        raise ParseError(f"{token} is no integer") from None


def read_point(tokens, index, previous):
    """A routing point ( x y [extension] ) with '*' for the previous coordinate; returns the point and next index."""
    expect(tokens, index, "(")
    end = index + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[index + 1:end]
    if end >= len(tokens) or len(values) not in (2, 3):
        raise ParseError("a routing point is not ( x y ) or ( x y extension )")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ParseError("'*' with no previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(number(value))
    return tuple(coordinates), end + 1


def other_layer(via, layer, via_info):
    if via not in via_info:
        raise ParseError(f"via {via} is defined in neither the DEF nor the LEF")
    bottom, cut, top = via_info[via]
    if layer == bottom:
        return top
    if layer == top:
        return bottom
    raise ParseError(f"via {via} ({bottom}, {top}) does not touch {layer}")


def read_routing(tokens, index, wiring, via_info):
    """Wire of ROUTED, FIXED or COVER wiring into wiring; returns the index of the next attribute."""
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "NEW":
            index += 1
        if index >= len(tokens):
            raise ParseError("NEW with no layer")
        layer = tokens[index]
        index += 1
        taper = False
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            taper = taper or tokens[index] != "STYLE"
            index += 2 if tokens[index] != "TAPER" else 1
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                point, index = read_point(tokens, index, previous)
                if previous is not None:
                    length = math.hypot(point[0] - previous[0], point[1] - previous[1])
                    key = "taper" if taper else layer
                    wiring["wire"][key] = wiring["wire"].get(key, 0.0) + length
                previous = point
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                expect(tokens, index + 1, "(")
                expect(tokens, index + 6, ")")
                wiring["patches"] += 1
                index += 7
            elif token == "VIRTUAL":
                previous, index = read_point(tokens, index + 1, previous)
            else:
                if previous is None:
                    raise ParseError(f"via {token} comes before any point")
                cut = via_info[token][1] if token in via_info else None
                if cut is None:
                    raise ParseError(f"via {token} is defined in neither the DEF nor the LEF")
                wiring["vias"][cut] = wiring["vias"].get(cut, 0) + 1
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    index += 1
                if index < len(tokens) and tokens[index] == "(":
                    layer = other_layer(token, layer, via_info)
    return index


def read_net(tokens, via_info):
    """Name, rule and wiring of one NETS statement."""
    expect(tokens, 0, "-")
    if len(tokens) < 2:
        raise ParseError("a net with no name")
    net = {"name": tokens[1], "rule": None, "wire": {}, "vias": {}, "patches": 0}
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "MUSTJOIN":
            index += 1
        expect(tokens, index, "(")
        while index < len(tokens) and tokens[index] != ")":
            index += 1
        expect(tokens, index, ")")
        index += 1
    while index < len(tokens):
        expect(tokens, index, "+")
        if index + 1 >= len(tokens):
            raise ParseError("'+' with no attribute")
        key = tokens[index + 1]
        index += 2
        if key in ROUTING:
            index = read_routing(tokens, index, net, via_info)
        elif key == "NONDEFAULTRULE":
            if index >= len(tokens) or tokens[index] == "+":
                raise ParseError("NONDEFAULTRULE with no name")
            net["rule"] = tokens[index]
            index += 1
        elif key in SKIPPED:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ParseError(f"net attribute {key} is not read by this report")
    return net


def read_rule(tokens):
    """Name and layers {layer: (width, spacing)} of a NONDEFAULTRULES statement."""
    expect(tokens, 0, "-")
    layers = {}
    index = 2
    while index < len(tokens):
        expect(tokens, index, "+")
        if tokens[index + 1] != "LAYER":
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            continue
        layer = tokens[index + 2]
        fields = {}
        index += 3
        while index < len(tokens) and tokens[index] != "+":
            fields[tokens[index]] = number(tokens[index + 1])
            index += 2
        if "WIDTH" not in fields:
            raise ParseError(f"layer {layer} of rule {tokens[1]} has no WIDTH")
        layers[layer] = (fields["WIDTH"], fields.get("SPACING"))
    return tokens[1], layers


def read_via(tokens, layer_types):
    """Bottom, cut and top layer of a DEF VIAS statement."""
    expect(tokens, 0, "-")
    if "LAYERS" in tokens:
        at = tokens.index("LAYERS")
        return tokens[1], tuple(tokens[at + 1:at + 4])
    found = []
    for index, token in enumerate(tokens):
        if token in ("RECT", "POLYGON") and tokens[index + 1] not in found:
            found.append(tokens[index + 1])
    return tokens[1], classify(tokens[1], found, layer_types)


def classify(via, layers, layer_types):
    routing = [layer for layer in layers if layer_types.get(layer) == "ROUTING"]
    cuts = [layer for layer in layers if layer_types.get(layer) == "CUT"]
    if len(routing) != 2 or len(cuts) != 1:
        raise ParseError(f"via {via} does not have two routing layers and a cut among {layers}")
    order = list(layer_types)
    routing.sort(key=order.index)
    return routing[0], cuts[0], routing[1]


def read_def(path, layer_types, lef_vias):
    via_info = {via: classify(via, layers, layer_types) for via, layers in lef_vias.items()}
    rules = {}
    nets = {}
    units = None
    state = {"line": 0}
    with open(path) as stream:
        try:
            for line in stream:
                state["line"] += 1
                state.pop("start", None)
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = number(words[3])
                elif words[0] == "VIAS":
                    for tokens in statements(stream, state):
                        name, layers = read_via(tokens, layer_types)
                        via_info[name] = layers
                elif words[0] == "NONDEFAULTRULES":
                    for tokens in statements(stream, state):
                        name, layers = read_rule(tokens)
                        rules[name] = layers
                elif words[0] == "NETS":
                    for tokens in statements(stream, state):
                        net = read_net(tokens, via_info)
                        nets[plain(net["name"])] = net
        except (ParseError, IndexError) as error:
            reason = str(error) if isinstance(error, ParseError) else "a statement ends too early"
            raise ParseError(f"{path} line {state.get('start', state['line'])}: {reason}") from None
    if units is None:
        raise ParseError(f"{path} has no UNITS DISTANCE MICRONS")
    if not nets:
        raise ParseError(f"{path} has no NETS section")
    return units, rules, nets


def read_expected(path):
    """Nets of the column 'net' of a report's table, from its header line to the next blank line."""
    names = []
    column = None
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if column is None:
                if "net" in words:
                    column = words.index("net")
                continue
            if not words:
                break
            if len(words) <= column:
                raise ParseError(f"{path} line {line_number} has no net column: {line.strip()}")
            names.append(plain(words[column]))
    if column is None:
        raise ParseError(f"{path} has no table with a column 'net'")
    if not names:
        raise ParseError(f"{path} lists no nets")
    return names


def read_removed(path):
    """Net names, one a line; '#' starts a comment. The file may name none."""
    names = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise ParseError(f"{path}: more than one name on a line: {line.strip()}")
            names += [plain(word) for word in words]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("rule")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for its layers and vias")
    parser.add_argument("--expect", help="report whose table names the nets that must take the rule")
    parser.add_argument("--out", help="table, also printed")
    parser.add_argument("--removed", help="file naming, one a line, expected nets that a later stage took out")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        layer_types = {}
        lef_vias = {}
        for lef in args.lef:
            read_lef(lef, layer_types, lef_vias)
        expected = read_expected(args.expect) if args.expect else []
        removed = read_removed(args.removed) if args.removed else []
        units, rules, nets = read_def(args.def_file, layer_types, lef_vias)
    except (OSError, ParseError) as error:
        print(f"clock-rules FAIL: {error}", file=sys.stderr)
        return 1

    if args.rule not in rules:
        failures.append(f"the DEF has no non-default rule {args.rule} (it has {', '.join(rules) or 'none'})")
        rule_layers = {}
    else:
        rule_layers = rules[args.rule]

    # Rule
    lines.append(f"Rule {args.rule} in {args.def_file}")
    lines.append(f"{'layer':<10} {'width um':>9} {'spacing um':>11}")
    for layer, (width, spacing) in rule_layers.items():
        shown = "-" if spacing is None else f"{spacing / units:.3f}"
        lines.append(f"{layer:<10} {width / units:>9.3f} {shown:>11}")
    lines.append("")

    # Nets that take it
    ruled = [name for name, net in nets.items() if net["rule"] == args.rule]
    routing_order = [layer for layer, kind in layer_types.items() if kind == "ROUTING"] or list(rule_layers)
    cut_order = [layer for layer, kind in layer_types.items() if kind == "CUT"]
    used = {layer for name in ruled for layer in nets[name]["wire"]}
    layers = [layer for layer in routing_order if layer in used or layer.startswith("Metal")]
    layers += sorted(used - set(layers) - {"taper"})
    cuts_used = {cut for name in ruled for cut in nets[name]["vias"]}
    cuts = [cut for cut in cut_order if cut in cuts_used] + sorted(cuts_used - set(cut_order))
    width = max([len("net")] + [len(name) for name in ruled])

    lines.append("Wire in um from the routing points, at the rule's width on each layer and at the default width of "
                 "tapers near pins (taper), and vias by cut layer. RECT patches are not counted.")
    lines.append(f"{'net':<{width}} " + " ".join(f"{layer:>9}" for layer in layers) + f" {'taper':>8} {'wire':>9} "
                 + " ".join(f"{cut:>7}" for cut in cuts) + f" {'vias':>6}")
    totals = {}
    via_totals = {}
    for name in ruled:
        net = nets[name]
        wire = sum(net["wire"].values())
        for key, value in net["wire"].items():
            totals[key] = totals.get(key, 0.0) + value
        for key, value in net["vias"].items():
            via_totals[key] = via_totals.get(key, 0) + value
        lines.append(f"{name:<{width}} " + " ".join(f"{net['wire'].get(layer, 0.0) / units:>9.1f}" for layer in layers)
                     + f" {net['wire'].get('taper', 0.0) / units:>8.1f} {wire / units:>9.1f} "
                     + " ".join(f"{net['vias'].get(cut, 0):>7d}" for cut in cuts)
                     + f" {sum(net['vias'].values()):>6d}")
        if wire == 0:
            failures.append(f"net {name}: takes {args.rule} but has no routed wire")
    total_wire = sum(totals.values())
    lines.append(f"{'total':<{width}} " + " ".join(f"{totals.get(layer, 0.0) / units:>9.1f}" for layer in layers)
                 + f" {totals.get('taper', 0.0) / units:>8.1f} {total_wire / units:>9.1f} "
                 + " ".join(f"{via_totals.get(cut, 0):>7d}" for cut in cuts) + f" {sum(via_totals.values()):>6d}")
    lines.append("")

    # Expected trunk nets; one that a later stage took out must be gone from the DEF
    for name in removed:
        if name not in expected:
            failures.append(f"net {name}: listed as taken out, but not among the expected nets")
        elif name in nets:
            failures.append(f"net {name}: listed as taken out, but still in the DEF")
    expected = [name for name in expected if name not in removed]
    if removed:
        lines.append(f"{len(removed)} expected nets taken out by a later stage ({args.removed}): {' '.join(removed)}")
    for name in expected:
        if name not in nets:
            failures.append(f"net {name}: not in the DEF")
        elif nets[name]["rule"] != args.rule:
            failures.append(f"net {name}: does not take {args.rule} (rule {nets[name]['rule'] or 'none'})")
    extra = sorted(set(ruled) - set(expected)) if expected else []
    if expected:
        lines.append(f"{len(expected)} expected nets from {args.expect}, and {len(extra)} more nets take the rule"
                     + (f" (such as {' '.join(extra[:5])})" if extra else ""))

    for failure in failures:
        lines.append(f"clock-rules FAIL {failure}")
    shares = ", ".join(f"{layer} {100 * totals.get(layer, 0.0) / total_wire:.1f}%"
                       for layer in layers + ["taper"] if total_wire and totals.get(layer))
    verdict = "FAIL" if failures else "pass"
    missing = sum(1 for name in expected if name not in nets or nets[name]["rule"] != args.rule)
    lines.append(f"clock-rules {verdict}: {len(ruled)} nets take {args.rule}, {missing} of {len(expected)} expected "
                 f"do not, {total_wire / units:.1f} um of wire ({shares or 'none'}), {sum(via_totals.values())} vias, "
                 f"{len(failures)} faults")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
