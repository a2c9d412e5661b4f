import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ANTENNA_DB"])
block = database.getChip().getBlock()
lef_path = os.environ["ANTENNA_LEF"]

# FIGURES OF EACH PIN'S NET
# The gate areas of every input that the net reaches and the diffusion areas of its drivers and diodes,
# from the cells' own LEF figures. A partition has none in its abstract, so a net that ends on one stops
# the step.
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    diff = 0.0
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        gate_areas = model.getGateArea() if model else []
        diff_areas = mterm.getDiffArea()
        if mterm.getMaster().isBlock() and not gate_areas and not diff_areas:
            sys.exit(f"antenna FAIL: {bterm.getName()} reaches {mterm.getMaster().getName()}/{mterm.getName()}, "
                     "which has no antenna figures")
        gate += sum(area for area, layer in gate_areas)
        diff += sum(area for area, layer in diff_areas)
    figures[bterm.getName()] = (gate, diff)

# LEF PINS
with open(lef_path) as stream:
    lines = stream.read().split("\n")

output = []
pin = None
layer = None
pending = None
written = set()
for line in lines:
    start = re.match(r"^  PIN (\S+)$", line)
    if start:
        pin = start.group(1)
        pending = None
    if pin and re.match(r"^    USE SIGNAL ;$", line):
        pending = len(output) + 1
    found = re.match(r"^\s+LAYER (\S+) ;$", line)
    if pin and pending is not None and found and layer is None:
        layer = found.group(1)
    output.append(line)
    if pin and line == f"  END {pin}":
        if pending is not None:
            if pin not in figures:
                sys.exit(f"antenna FAIL: LEF pin {pin} is not a pin of the database")
            gate, diff = figures[pin]
            added = [f"    ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;"]
            if diff > 0:
                added.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
            output[pending:pending] = added
            written.add(pin)
        pin = None
        layer = None
        pending = None

missing = sorted(set(figures) - written)
if missing:
    sys.exit(f"antenna FAIL: {len(missing)} signal pins of the database not in the LEF: {' '.join(missing[:10])}")

with open(lef_path, "w") as stream:
    stream.write("\n".join(output))
with_diff = sum(1 for gate, diff in figures.values() if diff > 0)
with_gate = sum(1 for gate, diff in figures.values() if gate > 0)
print(f"antenna figures: {len(written)} signal pins, {with_gate} with gate area, {with_diff} with diffusion area, "
      f"written to {lef_path}")
