"""Clock gating of release 1.2 by unit, beside release 1.1's synthesis.

Reads the units tables of both syntheses and 1.2's register record, whose detail column names the gate in front
of each register. Every register behind an inferred gate has lost its hold multiplexer, as the synthesis log's
count of gated bits that keep one shows (SEQ-011)."""
import re
import sys
from collections import Counter

old_units, new_units, record, log = sys.argv[1:5]


def units(path):
    table = {}
    with open(path) as stream:
        header = stream.readline().split()
        for line in stream:
            fields = line.split()
            if len(fields) != len(header):
                sys.exit("%s: unparsed line: %s" % (path, line.rstrip()))
            table[fields[0]] = dict(zip(header[1:], fields[1:]))
    if not table:
        sys.exit("%s: no units" % path)
    return table


def unit_of(name):
    match = re.match(r"^(.*?u_[^./]+)[./]", name)
    return match.group(1) if match else "(top)"


before = units(old_units)
after = units(new_units)
gated = Counter()
with open(record) as stream:
    for line in stream:
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit("%s: unparsed line: %s" % (record, line.rstrip()))
        if re.search(r"behind the clock gate \S*clockgate\$", fields[5]):
            gated[unit_of(fields[0])] += 1

kept = None
with open(log) as stream:
    for line in stream:
        match = re.search(r"SEQ-011\].*?(\d+) clock gates for (\d+) bits, of which (\d+) keep a multiplexer", line)
        if match:
            gates, bits, kept = (int(value) for value in match.groups())
if kept is None:
    sys.exit("%s: no count of clock gates (SEQ-011)" % log)
if bits != sum(gated.values()):
    sys.exit("the log gates %d bits, the register record %d" % (bits, sum(gated.values())))

columns = "%-26s %6s %7s %9s %9s %9s %12s %12s"
print(columns % ("unit", "gates", "gated", "removed", "cells_1.1", "cells_1.2", "area_1.1", "area_1.2"))
totals = Counter()
for unit in sorted(set(before) | set(after), key=lambda name: (name != "(top)", name)):
    old = before.get(unit, {})
    new = after.get(unit, {})
    row = {
        "gates": int(new.get("gates", 0)),
        "gated": gated[unit],
        "removed": gated[unit] if kept == 0 else 0,
        "cells_old": int(old.get("cells", 0)),
        "cells_new": int(new.get("cells", 0)),
        "area_old": float(old.get("area_um2", 0)),
        "area_new": float(new.get("area_um2", 0)),
    }
    totals.update(row)
    print(columns % (unit, row["gates"], row["gated"], row["removed"], row["cells_old"], row["cells_new"],
                     "%.1f" % row["area_old"], "%.1f" % row["area_new"]))
print(columns % ("total", totals["gates"], totals["gated"], totals["removed"], totals["cells_old"],
                 totals["cells_new"], "%.1f" % totals["area_old"], "%.1f" % totals["area_new"]))
print("gated bits that keep a multiplexer: %d" % kept)
if kept:
    print("removed multiplexers are not counted by unit where some gated bits keep one")
