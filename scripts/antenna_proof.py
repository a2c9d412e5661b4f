import math
import os
import re
import sys

import odb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
abstract = os.environ["PROOF_LEF"]
block_db = os.environ["PROOF_DB"]
out = os.environ["PROOF_OUT"]
os.makedirs(out, exist_ok=True)

WIRE_LAYER = "Metal2"
SHARES = {"allowed": 0.80, "too_long": 1.25}


def fail(message):
    sys.exit(f"antenna_proof FAIL: {message}")


# LIBRARY
db = odb.dbDatabase.create()
odb.read_lef(db, os.path.join(platform, "sg13g2_tech.lef"))
odb.read_lef(db, os.path.join(platform, "sg13g2_stdcell.lef"))
odb.read_lef(db, abstract)
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
master = db.findMaster("vsi_top")
site = next((site for library in db.getLibs() for site in library.getSites() if site.getName() == "CoreSite"), None)
if master is None or site is None:
    fail(f"{abstract} gives no vsi_top macro, or the kit no CoreSite")
layer = tech.findLayer(WIRE_LAYER)
wire_width = layer.getWidth()
cum_ratio = float(re.search(rf"LAYER {WIRE_LAYER}\b.*?ANTENNACUMAREARATIO (\S+) ;",
                            open(os.path.join(platform, "sg13g2_tech.lef")).read(), re.S).group(1))

# ANTENNA FIGURES FROM THE LEF TEXT
# The reader keeps the partial areas without a getter, so they are parsed here and the gate areas and
# ratios are compared with what the reader took in.
figures = {}
pin = None
for line in open(abstract):
    start = re.match(r"^  PIN (\S+)$", line)
    if start:
        pin = start.group(1)
        figures[pin] = {"direction": None, "metal": {}, "cut": {}, "car": {}, "gate": 0.0, "diff": 0.0, "rects": []}
        continue
    if pin is None:
        continue
    if line.strip() == f"END {pin}":
        pin = None
        continue
    entry = figures[pin]
    found = re.match(r"^\s+DIRECTION (\S+) ;", line)
    if found:
        entry["direction"] = found.group(1)
    found = re.match(r"^\s+ANTENNA(\w+) (\S+) LAYER (\S+) ;", line)
    if found:
        kind, value, name = found.group(1), float(found.group(2)), found.group(3)
        if kind == "PARTIALMETALAREA":
            entry["metal"][name] = value
        elif kind == "PARTIALCUTAREA":
            entry["cut"][name] = value
        elif kind == "MAXAREACAR":
            entry["car"][name] = value
        elif kind == "GATEAREA":
            entry["gate"] += value
        elif kind == "DIFFAREA":
            entry["diff"] += value
    found = re.match(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
    if found:
        entry["rects"].append([round(float(value) * dbu) for value in found.groups()])

for mterm in master.getMTerms():
    entry = figures.get(mterm.getName())
    model = mterm.getDefaultAntennaModel()
    if entry is None or entry["gate"] == 0:
        continue
    read_gate = sum(area for area, _ in model.getGateArea()) if model else 0.0
    read_car = {name.getName(): value for value, name in model.getMaxAreaCAR()} if model else {}
    if abs(read_gate - entry["gate"]) > 1e-4 or any(abs(read_car.get(name, -1) - value) > 1e-3
                                                      for name, value in entry["car"].items()):
        fail(f"the LEF reader took {mterm.getName()} as gate {read_gate} {read_car}, the text says "
             f"{entry['gate']} {entry['car']}")

# LONGEST CHIP WIRE EACH PIN ALLOWS
# A chip wire on the pin's layer meets the block's worst gate at its cumulative ratio on that layer, so
# the area it may add is (rule - ANTENNAMAXAREACAR) * ANTENNAGATEAREA. Only inputs whose net stays on
# Metal1 and the wire layer are taken, because a net that climbs higher reaches its gate through a
# layer the chip wire is not yet joined to. The wire overlaps the pin's own rectangle, which is in the
# block's figure already, and runs out of it.
candidates = []
for name, entry in figures.items():
    if entry["direction"] != "INPUT" or entry["gate"] <= 0 or entry["diff"] > 0:
        continue
    if set(entry["metal"]) - {"Metal1", WIRE_LAYER} or set(entry["car"]) != {WIRE_LAYER} or len(entry["rects"]) != 1:
        continue
    xlo, ylo, xhi, yhi = entry["rects"][0]
    if ylo != 0 or xhi - xlo != wire_width:
        continue
    car = entry["car"][WIRE_LAYER]
    by_partial = sum(entry["metal"].values()) / entry["gate"]
    limit = (cum_ratio - car) * entry["gate"] / (wire_width / dbu)
    candidates.append((xlo, name, car, by_partial, limit))
if len(candidates) < 2:
    fail(f"{len(candidates)} input pins on {WIRE_LAYER} at the bottom edge with a Metal1/{WIRE_LAYER} net")

# The two pins farthest apart on the edge, so that neither wire nor gate lies near the other
candidates.sort()
chosen = {"allowed": candidates[0], "too_long": candidates[-1]}
grid = tech.getManufacturingGrid()
lengths = {role: math.floor(SHARES[role] * limit * dbu / grid) * grid for role, (_, _, _, _, limit) in chosen.items()}

# CHIP
chip = odb.dbChip.create(db, tech, "antenna_proof")
block = odb.dbBlock.create(chip, "antenna_proof")
block.setDefUnits(dbu)
grid_x = site.getWidth()
grid_y = round(0.42 * dbu)  # horizontal track pitch
margin = max(lengths.values()) + 50 * dbu
origin_x = math.ceil(margin / grid_x) * grid_x
origin_y = math.ceil(margin / grid_y) * grid_y
size = master.getWidth(), master.getHeight()
block.setDieArea(odb.Rect(0, 0, 2 * origin_x + size[0], 2 * origin_y + size[1]))
instance = odb.dbInst.create(block, master, "block")
instance.setLocation(origin_x, origin_y)
instance.setPlacementStatus("FIRM")

# GATES OF THE CHOSEN PINS IN THE ROUTED BLOCK
# Only to place the deck's markers, which sit on the gates and not on the wires
routed = odb.dbDatabase.create()
odb.read_db(routed, block_db)
routed_block = routed.getChip().getBlock()

table = [f"block\tvsi_top\t{origin_x}\t{origin_y}", f"rule\t{WIRE_LAYER}\t{cum_ratio:g}\t{wire_width}"]
for role, (xlo, name, car, by_partial, limit) in chosen.items():
    length = lengths[role]
    net = odb.dbNet.create(block, f"chip_{role}")
    instance.findITerm(name).connect(net)
    pin_rect = figures[name]["rects"][0]
    rect = (origin_x + pin_rect[0], origin_y - length, origin_x + pin_rect[2], origin_y + pin_rect[3])
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(layer, "ROUTED")
    middle = (rect[0] + rect[2]) // 2
    encoder.addPoint(middle, rect[1] + wire_width // 2)
    encoder.addPoint(middle, rect[3] - wire_width // 2)
    encoder.end()
    ratio = car + length * wire_width / dbu / dbu / figures[name]["gate"]
    table.append(f"wire\t{role}\t{name}\t{WIRE_LAYER}\t" + "\t".join(str(value) for value in rect)
                 + f"\t{figures[name]['gate']:.4f}\t{car:.2f}\t{by_partial:.2f}\t{limit:.2f}\t{length / dbu:.3f}\t{ratio:.2f}")
    gates = []
    for iterm in routed_block.findBTerm(name).getNet().getITerms():
        model = iterm.getMTerm().getDefaultAntennaModel()
        if model and model.getGateArea():
            box = iterm.getInst().getBBox()
            table.append(f"gate\t{role}\t{iterm.getInst().getName()}/{iterm.getMTerm().getName()}\t"
                         f"{origin_x + box.xMin()}\t{origin_y + box.yMin()}\t{origin_x + box.xMax()}\t{origin_y + box.yMax()}")
            gates.append(iterm.getInst().getName())
    if not gates:
        fail(f"{name} reaches no gate in {block_db}")
    print(f"antenna_proof wire {role}: {name} on {WIRE_LAYER}, ANTENNAGATEAREA {figures[name]['gate']:.4f}, "
          f"ANTENNAMAXAREACAR {car:.2f} (partial areas / gate {by_partial:.2f}), longest wire {limit:.2f} um, "
          f"hung {length / dbu:.3f} um ({SHARES[role]:.0%}), ratio by the LEF {ratio:.2f} against {cum_ratio:g}, "
          f"gate {' '.join(gates)}")

odb.write_def(block, os.path.join(out, "antenna_proof.def"))
with open(os.path.join(out, "wires.tsv"), "w") as stream:
    stream.write("\n".join(table) + "\n")
print(f"antenna_proof chip: block at ({origin_x / dbu:.3f}, {origin_y / dbu:.3f}) um, die "
      f"{block.getDieArea().dx() / dbu:.2f} x {block.getDieArea().dy() / dbu:.2f} um")
