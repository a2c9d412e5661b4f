#!/usr/bin/env python3
"""Copy a Liberty view with one pin's arcs made 0.1 ns optimistic, and print the pin."""
import re
import sys

# Kind: timing types, tables, and the shift that makes them optimistic
PLANTS = {
    "setup": (r"setup_(rising|falling)", ("rise_constraint", "fall_constraint"), -0.1),
    "early": (r"(rising|falling)_edge", ("cell_rise", "cell_fall"), 0.1),
}


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces after offset %d" % start)


def shifted(table, shift):
    def numbers(string):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                      lambda number: "%.5f" % (float(number.group(0)) + shift), string.group(0))
    return re.sub(r"values\s*\(.*?\)\s*;",
                  lambda values: re.sub(r'"[^"]*"', numbers, values.group(0)), table, flags=re.S)


def plant(group, names, shift):
    count = 0
    cursor = 0
    pattern = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(names))
    while True:
        table = pattern.search(group, cursor)
        if table is None:
            return group, count
        end = group_end(group, table.start())
        changed = shifted(group[table.start():end], shift)
        group = group[:table.start()] + changed + group[end:]
        cursor = table.start() + len(changed)
        count += 1


kind, source, target, wanted = sys.argv[1:5]
if kind not in PLANTS:
    sys.exit("unknown plant %s, expected %s" % (kind, " or ".join(PLANTS)))
arc_types, names, shift = PLANTS[kind]
text = open(source).read()

pin = re.search(r'pin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(wanted), text)
if pin is None:
    sys.exit("no pin %s in %s" % (wanted, source))
pin_end = group_end(text, pin.start())
body = text[pin.start():pin_end]

planted = 0
cursor = 0
timing_pattern = re.compile(r"\btiming\s*\(\s*\)\s*\{")
while True:
    timing = timing_pattern.search(body, cursor)
    if timing is None:
        break
    end = group_end(body, timing.start())
    group = body[timing.start():end]
    arc = re.search(r"timing_type\s*:\s*(\w+)", group)
    if arc and re.fullmatch(arc_types, arc.group(1)):
        group, count = plant(group, names, shift)
        planted += count
        body = body[:timing.start()] + group + body[end:]
    cursor = timing.start() + len(group)

if planted == 0:
    sys.exit("no %s tables of %s in %s" % (" or ".join(names), wanted, source))
open(target, "w").write(text[:pin.start()] + body + text[pin_end:])
print(wanted)
