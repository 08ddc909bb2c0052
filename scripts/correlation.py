"""Correlation table: the router's slack (scripts/correlation.tcl) beside sign-off's (sta.tsv of its run) at the
worst endpoint of each class, for setup at slow and hold at fast, with every difference over the limit flagged."""
import argparse
import hashlib
import json
import os
import re
import sys

CHECKS = (("setup", "slow", "max"), ("hold", "fast", "min"))
ROUTER_ROW = re.compile(r"^(-?[0-9]+\.[0-9]+)\t([^\t]+)\t([^\t]+)\t([^\t]+)\t([^\t]+)$")
NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?$")


class Unreadable(Exception):
    pass


def read_router(path):
    """Header, and for each check the worst row of every endpoint: {end: (slack, class, clock, start)}."""
    header = {}
    sections = {}
    current = None
    count = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            fields = line.split("\t")
            if current is None:
                if fields[0] in ("def", "sdc", "order", "reference") and len(fields) == 2:
                    header[fields[0]] = fields[1]
                elif fields[0] == "spef" and len(fields) == 3:
                    header["spef " + fields[1]] = fields[2]
                elif fields[0] == "section" and len(fields) == 3:
                    current = (fields[1], fields[2])
                    if current in sections:
                        raise Unreadable(f"{path}:{number}: section {' '.join(current)} a second time")
                    sections[current] = {}
                    count = 0
                else:
                    raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
                continue
            if fields[0] == "end" and len(fields) == 4 and tuple(fields[1:3]) == current:
                if not fields[3].isdigit() or int(fields[3]) != count:
                    raise Unreadable(f"{path}:{number}: section {' '.join(current)} ends at {fields[3]} rows, "
                                     f"not the {count} read")
                current = None
                continue
            match = ROUTER_ROW.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
            slack, kind, clock, start, end = match.groups()
            ends = sections[current]
            if end not in ends or float(slack) < ends[end][0]:
                ends[end] = (float(slack), kind, clock, start)
            count += 1
    if current is not None:
        raise Unreadable(f"{path}: section {' '.join(current)} has no end line")
    for key in ("def", "sdc", "order", "reference", "spef slow", "spef fast"):
        if key not in header:
            raise Unreadable(f"{path}: no {key} line")
    for check, corner, _ in CHECKS:
        if (check, corner) not in sections:
            raise Unreadable(f"{path}: no {check} section at {corner}")
        if not sections[(check, corner)]:
            raise Unreadable(f"{path}: the {check} section at {corner} has no endpoint")
    return header, sections


def read_signoff(path, side):
    """Sign-off's slack of every endpoint on one side (max or min) of one corner: {end: slack}."""
    ends = {}
    worst = None
    last = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            last = line
            fields = line.split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or not NUMBER.match(fields[4]):
                    raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
                if fields[1] == side:
                    slack = float(fields[4])
                    ends[fields[5]] = min(slack, ends.get(fields[5], slack))
            elif fields[0] == "worst":
                if len(fields) != 3 or not NUMBER.match(fields[2]):
                    raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
                if fields[1] == side:
                    worst = float(fields[2])
    name = "setup" if side == "max" else "hold"
    if last != "end":
        raise Unreadable(f"{path}: no end line, so sign-off's timing did not finish")
    if not ends:
        raise Unreadable(f"{path}: no {name} slack lines")
    if worst is None:
        raise Unreadable(f"{path}: no worst {name} line")
    if abs(min(ends.values()) - worst) > 1e-5:
        raise Unreadable(f"{path}: worst {name} {worst} is not the least of its endpoints, {min(ends.values())}")
    return ends


def check_layout(layout, run):
    """The DEF must be the one that sign-off's run read."""
    report = os.path.join(run, "report.json")
    try:
        with open(report) as stream:
            inputs = json.load(stream)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{report}: cannot read its inputs ({error})")
    key = os.path.relpath(layout)
    if key not in inputs:
        raise Unreadable(f"{report}: sign-off's run did not read {key}")
    digest = hashlib.sha256()
    with open(layout, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[key]:
        raise Unreadable(f"{layout} has changed since sign-off's run read it")
    return digest.hexdigest()


def rows_of(router, signoff, limit):
    """Rows of the table for one check: for each class, its worst endpoint by either side and, where endpoints
    differ by more than the limit, the one that differs most."""
    classes = {}
    for end, item in router.items():
        classes.setdefault(item[1], []).append(end)
    rows = []

    def difference(end):
        return router[end][0] - signoff[end]

    def row(kind, ends):
        compared = [end for end in ends if end in signoff and end in router]
        over = [end for end in compared if abs(difference(end)) > limit]
        picks = {}
        for side, slack in (("router", lambda end: router[end][0]), ("sign-off", lambda end: signoff[end])):
            timed = [end for end in ends if end in (router if side == "router" else signoff)]
            if timed:
                picks.setdefault(min(timed, key=lambda end: (slack(end), end)), []).append(side)
        if over:
            picks.setdefault(max(over, key=lambda end: (abs(difference(end)), end)), []).append("most apart")
        for end, sides in picks.items():
            if sides[:2] == ["router", "sign-off"]:
                sides[:2] = ["both"]
            apart = difference(end) if end in compared else None
            rows.append({"class": kind, "by": ", ".join(sides), "router": router[end][0] if end in router else None,
                         "signoff": signoff.get(end), "difference": apart,
                         "flag": apart is not None and abs(apart) > limit, "count": len(ends), "over": len(over),
                         "end": end})

    row("all endpoints", sorted(set(router) | set(signoff)))
    for kind in sorted(classes):
        row(kind, classes[kind])
    only = sorted(set(signoff) - set(router))
    if only:
        row("not in the router's timing", only)
    return rows


def kinds_of(router, signoff, limit):
    """One line on the endpoints that both time, by kind of path: from an input port, to an output port, or
    between registers and macros, with how many differ by more than the limit and the largest difference."""
    kinds = {"from input ports": [], "to output ports": [], "between registers": []}
    for end, (slack, _, _, start) in router.items():
        if end in signoff:
            kind = "to output ports" if "/" not in end else "from input ports" if "/" not in start else \
                "between registers"
            kinds[kind].append(slack - signoff[end])
    words = []
    for kind, apart in kinds.items():
        over = sum(1 for value in apart if abs(value) > limit)
        largest = max(apart, key=abs) if apart else 0.0
        words.append(f"{kind} {over} of {len(apart)} over, largest {largest:+.3f}")
    return "by path: " + "; ".join(words)


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--limit", type=float, default=0.020)
    parser.add_argument("--mode", nargs=4, action="append", required=True,
                        metavar=("NAME", "ROUTER_RAW", "SLOW_TSV", "FAST_TSV"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--strict", action="store_true", help="fail where a difference is flagged")
    options = parser.parse_args()

    lines = []
    flagged = 0
    total = 0
    try:
        for path in [options.layout] + [path for mode in options.mode for path in mode[1:]]:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Unreadable(f"cannot read {path}")
        digest = check_layout(options.layout, options.run)
        lines.append("The router's timing beside sign-off's on the same layout and parasitics, written by "
                     "scripts/correlation.py")
        lines.append(f"layout   {options.layout} (sha256 {digest[:16]}, the DEF that sign-off's run read)")
        lines.append(f"sign-off {options.run}")
        lines.append(f"limit    {options.limit:.3f} ns; difference = router - sign-off; "
                     "'over' counts the class's endpoints beyond the limit")
        for name, raw, slow_tsv, fast_tsv in options.mode:
            header, sections = read_router(raw)
            if os.path.realpath(header["def"]) != os.path.realpath(options.layout):
                raise Unreadable(f"{raw}: timed {header['def']}, not {options.layout}")
            for corner in ("slow", "fast"):
                if os.path.dirname(os.path.realpath(header["spef " + corner])) != \
                        os.path.realpath(os.path.join(options.run, "parasitics")):
                    raise Unreadable(f"{raw}: read {header['spef ' + corner]}, not the parasitics of {options.run}")
            for (check, corner, side), tsv in zip(CHECKS, (slow_tsv, fast_tsv)):
                signoff = read_signoff(tsv, side)
                rows = rows_of(sections[(check, corner)], signoff, options.limit)
                lines.append("")
                reference = "" if header["reference"] == "-" else ", sign-off's reference registers"
                lines.append(f"mode {name}, {check} at {corner}: router on {header['sdc']} "
                             f"({header['order']}{reference}), sign-off {tsv}")
                lines.append(f"  {'class':<27} {'worst by':<16} {'router':>8} {'sign-off':>8} {'diff':>7} "
                             f"{'flag':<4} {'ends':>6} {'over':>5}  endpoint")
                for item in rows:
                    total += 1
                    flagged += item["flag"]
                    lines.append(f"  {item['class']:<27} {item['by']:<16} {figure(item['router']):>8} "
                                 f"{figure(item['signoff']):>8} {figure(item['difference']):>7} "
                                 f"{'FLAG' if item['flag'] else '':<4} {item['count']:>6} {item['over']:>5}  "
                                 f"{item['end']}")
                lines.append("  " + kinds_of(sections[(check, corner)], signoff, options.limit))
                router_only = len(set(sections[(check, corner)]) - set(signoff))
                lines.append(f"  endpoints: router {len(sections[(check, corner)])}, sign-off {len(signoff)}, "
                             f"the router's alone {router_only}")
    except (Unreadable, OSError) as error:
        print(f"correlation ERROR: {error}", file=sys.stderr)
        sys.exit(1)

    lines.append("")
    lines.append(f"correlation: {flagged} of {total} rows differ by more than {options.limit:.3f} ns")
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if options.strict and flagged:
        sys.exit(1)


if __name__ == "__main__":
    main()
