import sys

import klayout.db as db

block_gds, table, merged = sys.argv[1:4]

GDS_LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}

layout = db.Layout()
layout.read(block_gds)
block = layout.cell("vsi_top")
if block is None or layout.dbu != 0.001:
    sys.exit(f"antenna_proof FAIL: {block_gds} has no vsi_top cell in 1 nm units")

chip = layout.create_cell("antenna_proof")
wires = 0
for line in open(table):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "block":
        chip.insert(db.CellInstArray(block.cell_index(), db.Trans(int(fields[2]), int(fields[3]))))
    elif fields[0] == "wire":
        layer = layout.layer(*GDS_LAYERS[fields[3]])
        chip.shapes(layer).insert(db.Box(*(int(value) for value in fields[4:8])))
        wires += 1
if wires == 0 or chip.child_cells() != 1:
    sys.exit(f"antenna_proof FAIL: {table} gives {wires} wires and {chip.child_cells()} blocks")

layout.write(merged)
print(f"antenna_proof stream: {merged}, vsi_top and {wires} chip wires under antenna_proof")
