import os
import re
import sys
import tempfile
from collections import defaultdict

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ANTENNA_DB"])
block = design.getBlock()
lef_path = os.environ["ANTENNA_LEF"]
dbu = block.getDbUnitsPerMicron()


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        low = high = None
        for bottom, top in spans:
            if high is None or bottom > high:
                covered += 0 if high is None else high - low
                low, high = bottom, top
            else:
                high = max(high, top)
        covered += 0 if high is None else high - low
        area += covered * (right - left)
    return area


# NET SHAPES BY LAYER
# Segments, via pads and cuts of the routed wire, with the pin's own shapes. Overlaps are merged, so
# an area is what the layout holds on that layer.
def net_areas(net, bterm):
    shapes = defaultdict(list)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes[box.getTechLayer()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if not shape.isVia():
                    shapes[shape.getTechLayer()].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    continue
                via = shape.getTechVia() or shape.getVia()
                frame = via.getBBox()
                dx = shape.xMin() - frame.xMin()
                dy = shape.yMin() - frame.yMin()
                for box in via.getBoxes():
                    shapes[box.getTechLayer()].append((box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
    metal = {}
    cut = {}
    for layer, rects in shapes.items():
        target = cut if layer.getType() == "CUT" else metal
        target[layer] = union_area(rects) / (dbu * dbu)
    return metal, cut


# CUMULATIVE RATIOS FROM THE ANTENNA CHECKER
# check_antennas -verbose gives each gate's cumulative area ratio on every layer its path climbs, by the
# kit's rules (ANTENNACUMAREARATIO on the metals). A pin's figure on a layer is the largest over its gates.
# The report has two decimals, and any line it does not know stops the step.
ratio_line = re.compile(r"^\s+(Partial|Cumulative) (area|side area) ratio:\s+(\S+)$")
required_line = re.compile(r"^\s+Required ratio:\s+\S+ \((Gate area|Cumulative area|Side area|Cumulative side area)\)\s*$")
report = os.path.join(tempfile.gettempdir(), f"lef_antenna_{os.getpid()}.rpt")


def worst_cumulative(net):
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(f"check_antennas -verbose -net {{{net.getName()}}} -report_file {{{report}}}")
    if not os.path.exists(report):
        sys.exit(f"antenna FAIL: check_antennas wrote no report for net {net.getName()}")
    worst = {}
    named = False
    layer = None
    value = None
    with open(report) as stream:
        text = stream.read()
    os.remove(report)
    for line in text.split("\n"):
        if not line.strip():
            continue
        if line == f"Net: {net.getName()}":
            named = True
        elif re.match(r"^  Pin: +\S+ \(\S+\)$", line):
            layer = None
        elif re.match(r"^    Layer: \S+$", line):
            layer = tech.getDB().getTech().findLayer(line.split()[1])
        elif ratio_line.match(line) and layer is not None:
            value = float(ratio_line.match(line).group(3))
        elif required_line.match(line) and value is not None:
            if required_line.match(line).group(1) == "Cumulative area" and layer.getType() == "ROUTING":
                worst[layer] = max(worst.get(layer, 0.0), value)
            value = None
        else:
            sys.exit(f"antenna FAIL: net {net.getName()}: unknown check_antennas line '{line}'")
    if not named or not worst:
        sys.exit(f"antenna FAIL: check_antennas report for {net.getName()} gives no cumulative ratio")
    return worst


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
    metal, cut = net_areas(net, bterm) if net else ({}, {})
    worst = worst_cumulative(net) if net and bterm.getIoType() == "INPUT" and gate > 0 else {}
    figures[bterm.getName()] = (gate, diff, metal, cut, worst)


def by_level(areas):
    return sorted(areas.items(), key=lambda item: item[0].getNumber())


# LEF PINS
# Antenna lines already in a signal pin are replaced, so the hand-off copy can be annotated again.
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
    if pin and pending is not None and re.match(r"^\s+ANTENNA", line):
        continue
    found = re.match(r"^\s+LAYER (\S+) ;$", line)
    if pin and pending is not None and found and layer is None:
        layer = found.group(1)
    output.append(line)
    if pin and line == f"  END {pin}":
        if pending is not None:
            if pin not in figures:
                sys.exit(f"antenna FAIL: LEF pin {pin} is not a pin of the database")
            gate, diff, metal, cut, worst = figures[pin]
            added = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {name.getName()} ;" for name, area in by_level(metal)]
            added += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {name.getName()} ;" for name, area in by_level(cut)]
            if diff > 0:
                added.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
            added.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
            added += [f"    ANTENNAMAXAREACAR {ratio:.2f} LAYER {name.getName()} ;" for name, ratio in by_level(worst)]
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
with_diff = sum(1 for figure in figures.values() if figure[1] > 0)
with_gate = sum(1 for figure in figures.values() if figure[0] > 0)
with_metal = sum(1 for figure in figures.values() if figure[2])
with_ratio = sum(1 for figure in figures.values() if figure[4])
print(f"antenna figures: {len(written)} signal pins, {with_gate} with gate area, {with_diff} with diffusion area, "
      f"{with_metal} with metal areas, {with_ratio} with cumulative ratios, written to {lef_path}")
