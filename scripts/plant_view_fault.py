#!/usr/bin/env python3
"""Copy a Liberty view with one setup arc made 0.1 ns optimistic, and print its pin."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
wanted = sys.argv[3] if len(sys.argv) > 3 else None
lines = open(source).read().split("\n")

pin = None
planted = None
depth_at_timing = None
depth = 0
inside_setup = False
group = []
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    if planted is None and (wanted is None or pin == wanted) and re.match(r"\s*timing\(\) \{", line):
        depth_at_timing = depth
        group = [index]
    depth += line.count("{") - line.count("}")
    if depth_at_timing is not None and planted is None:
        if "timing_type : setup_rising;" in line:
            inside_setup = True
        if depth == depth_at_timing:
            if inside_setup:
                planted = (pin, group[0], index)
            depth_at_timing = None
            inside_setup = False

if planted is None:
    sys.exit("no setup arc in " + source)

pin, first, last = planted
for index in range(first, last + 1):
    match = re.match(r'(\s*values\(")([^"]+)("\);.*)', lines[index])
    if match:
        values = [float(value) - 0.1 for value in match.group(2).replace(" ", "").split(",")]
        lines[index] = match.group(1) + ", ".join("%.5f" % value for value in values) + match.group(3)

open(target, "w").write("\n".join(lines))
print(pin)
