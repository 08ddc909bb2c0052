"""Compares the pins of two LEF abstracts: name, direction, use and every port shape.

Usage: compare_lef_pins.py REFERENCE.lef CANDIDATE.lef [--case CASE.txt]
A case file moves one pin of the candidate before the comparison (line: pin NAME shift DX DY), so that the check
can be seen to fail."""
import re
import sys


def pins(text, path):
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["PATH"]):
                sys.exit("%s: pin %s has a %s, which this check does not read" % (path, name, words[0]))
        if not shapes:
            sys.exit("%s: pin %s has no shape" % (path, name))
        found[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not found:
        sys.exit("%s: no pins" % path)
    return found


arguments = sys.argv[1:]
case = None
if "--case" in arguments:
    index = arguments.index("--case")
    case = arguments[index + 1]
    del arguments[index:index + 2]
if len(arguments) != 2:
    sys.exit(__doc__)
reference_path, candidate_path = arguments
reference = pins(open(reference_path).read(), reference_path)
candidate = pins(open(candidate_path).read(), candidate_path)
if case:
    for line in open(case):
        words = line.split()
        if len(words) == 5 and words[0] == "pin" and words[2] == "shift":
            name, dx, dy = words[1], float(words[3]), float(words[4])
            if name not in candidate:
                sys.exit("%s: no pin %s" % (case, name))
            direction, use, shapes = candidate[name]
            moved = [(layer, (x0 + dx, y0 + dy, x1 + dx, y1 + dy)) for layer, (x0, y0, x1, y1) in shapes]
            candidate[name] = (direction, use, sorted((layer, tuple(round(v, 4) for v in box)) for layer, box in moved))
        elif words and not line.startswith("#"):
            sys.exit("%s: unparsed line: %s" % (case, line.rstrip()))

failures = []
for name in sorted(set(reference) | set(candidate)):
    if name not in candidate:
        failures.append("pin %s is missing" % name)
    elif name not in reference:
        failures.append("pin %s is new" % name)
    elif reference[name] != candidate[name]:
        failures.append("pin %s differs: %s against %s" % (name, candidate[name], reference[name]))
for line in failures[:20]:
    print("FAIL " + line)
if failures:
    print("lef pins FAIL: %d of %d pins differ from %s" % (len(failures), len(reference), reference_path))
    sys.exit(1)
print("lef pins pass: %d pins, each with its direction, use and %d shapes in all, equal to %s"
      % (len(reference), sum(len(pin[2]) for pin in reference.values()), reference_path))
