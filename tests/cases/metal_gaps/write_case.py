import sys

import klayout.db as db

# M1 to M3 wires on a 36 nm pitch, 18 nm wide and 18 nm apart, and on M3 one wire whose 18 nm tip ends beside the
# long edge of another: 18 nm away in the clean case, 16 nm in the faulty one.
variant, path = sys.argv[1], sys.argv[2]
tip_gap = {"clean": 18, "fault": 16}[variant]

layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("metal_gaps_case")
layers = {name: layout.layer(number, 0) for name, number in (("M1", 19), ("M2", 20), ("M3", 30))}


def wire(name, left, bottom, right, top):
    cell.shapes(layers[name]).insert(db.DBox(left / 1000, bottom / 1000, right / 1000, top / 1000))


for track in range(4):
    wire("M1", 36 * track, 0, 36 * track + 18, 500)
    wire("M2", 0, 36 * track, 500, 36 * track + 18)
    wire("M3", 1000 + 36 * track, 0, 1018 + 36 * track, 500)

wire("M3", 1126 + tip_gap, 240, 1300, 258)
layout.write(path)
