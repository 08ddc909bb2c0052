"""Add sign-off's own setup slack of each listed endpoint to a report of scripts/timing_paths.tcl."""
import re
import sys

report, facts = sys.argv[1], sys.argv[2]
signed = {}
with open(facts) as stream:
    for line in stream:
        if line.startswith("slack\tmax\t"):
            fields = line.rstrip("\n").split("\t")
            signed.setdefault(fields[5], float(fields[4]))
            signed[fields[5]] = min(signed[fields[5]], float(fields[4]))
if not signed:
    sys.exit(f"no setup slack lines in {facts}")
row = re.compile(r"^(\s+)(-?[0-9.]+)(\s+.*->\s+)(\S+)$")
missing = 0
with open(report) as stream:
    for line in stream:
        line = line.rstrip("\n")
        match = row.match(line)
        if match:
            end = match.group(4)
            if end in signed:
                figure = f"{signed[end]:8.3f}"
            else:
                figure = "       -"
                missing += 1
            line = f"{match.group(1)}{match.group(2)}  {figure}{match.group(3)}{end}"
        print(line)
print(f"\nsecond column: sign-off's slack at the same endpoint ({facts}); '-' where it lists none ({missing})")
