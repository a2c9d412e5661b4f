import sys

import klayout.db as db
import klayout.rdb as rdb

table, report = sys.argv[1:3]


def fail(message):
    print(f"antenna_proof FAIL: {message}")
    sys.exit(1)


# WIRES AND THEIR GATES
wires = {}
gates = {}
for line in open(table):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "wire":
        wires[fields[1]] = fields
    elif fields[0] == "gate":
        gates.setdefault(fields[1], []).append((fields[2], db.Box(*(int(value) for value in fields[3:7]))))
if set(wires) != {"allowed", "too_long"} or set(gates) != set(wires):
    fail(f"{table} does not give both wires with their gates")

# MARKERS IN CHIP COORDINATES
# The deck runs in deep mode, so a marker can sit in a child cell and is placed through every
# reference up to the chip.
database = rdb.ReportDatabase("")
database.load(report)
top = next((cell for cell in database.each_cell() if cell.name() == "antenna_proof"), None)
if top is None:
    fail(f"{report} has no antenna_proof cell")
categories = {category.rdb_id(): category.name() for category in database.each_category()}
if not any(name.startswith("Ant.b_") for name in categories.values()):
    fail(f"{report} has no Ant.b category, the deck did not reach the cumulative metal rules")


def placements(cell, depth=0):
    if cell.rdb_id() == top.rdb_id():
        return [db.DCplxTrans()]
    if depth > 20:
        fail(f"references of cell {cell.name()} do not reach the chip")
    found = []
    for reference in cell.each_reference():
        for outer in placements(database.cell_by_id(reference.parent_cell_id), depth + 1):
            found.append(outer * reference.trans)
    return found


markers = []
for item in database.each_item():
    rule = categories[item.category_id()]
    cell = database.cell_by_id(item.cell_id())
    shapes = []
    notes = []
    for value in item.each_value():
        if value.is_polygon():
            shapes.append(value.polygon().bbox())
        elif value.is_box():
            shapes.append(value.box())
        elif value.is_edge_pair():
            shapes.append(value.edge_pair().bbox())
        else:
            notes.append(value.to_s())
    if not shapes:
        fail(f"{rule} marker without a position in {report}")
    for trans in placements(cell):
        for shape in shapes:
            markers.append((rule, (trans * shape).to_itype(0.001), notes))

# VERDICT
# The long wire must be flagged by a cumulative metal rule at its gate, the allowed one by no antenna
# rule at all. The largest property of a marker is the deck's cumulative ratio at that gate.
flagged = {}
for role in wires:
    hits = [(rule, notes) for rule, box, notes in markers for name, gate in gates[role] if box.overlaps(gate)]
    values = [float(note.split()[-1]) for rule, notes in hits for note in notes if note.startswith("float:")]
    flagged[role] = (sorted({rule for rule, notes in hits}), max(values, default=None))
elsewhere = len([marker for marker in markers
                 if not any(marker[1].overlaps(gate) for role in gates for name, gate in gates[role])])
for role, fields in wires.items():
    rules, ratio = flagged[role]
    print(f"antenna_proof deck {role}: {fields[2]} wire {fields[12]} um, ratio by the LEF {fields[13]}, "
          f"markers at {' '.join(name for name, gate in gates[role])}: {' '.join(rules) or 'none'}"
          + (f", ratio by the deck {ratio:.2f}" if ratio is not None else ""))
print(f"antenna_proof deck: {len(markers)} markers, {elsewhere} away from the two gates")
if flagged["allowed"][0]:
    fail(f"the deck flags the allowed wire on {wires['allowed'][2]}")
if not any(rule.startswith("Ant.b_") for rule in flagged["too_long"][0]):
    fail(f"the deck does not flag the too-long wire on {wires['too_long'][2]}")
print(f"antenna_proof PASS: the deck flags {wires['too_long'][2]} at 125 % of its longest wire and not "
      f"{wires['allowed'][2]} at 80 %")
