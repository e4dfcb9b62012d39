"""A planted case for flow/eco_drc.py: two M2 wires whose corners stand 15.6 nm apart (M2.S.6 wants 20 nm), or,
with kind=clean, 100 nm apart; writes KIND.gds and KIND.def into out_dir.

usage: klayout -zz -rd out_dir=DIR -rd kind=bad|clean -r make_case.py
"""
import os

import pya as db

os.makedirs(out_dir, exist_ok=True)
gap_x, gap_y = (10, 12) if kind == "bad" else (100, 100)   # nm between the facing corners

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_drc_case")
m2 = layout.layer(20, 0)
# net a: 1 um along x, 18 nm wide; net b starts up and to the right of a's end
a = (1000, 1000, 2000, 1018)
b = (2000 + gap_x, 1018 + gap_y, 3000 + gap_x, 1036 + gap_y)
for box in (a, b):
    top.shapes(m2).insert(db.Box(*box))
layout.write(os.path.join(out_dir, f"{kind}.gds"))

with open(os.path.join(out_dir, f"{kind}.def"), "w") as stream:
    stream.write("VERSION 5.8 ;\nDESIGN eco_drc_case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    stream.write("DIEAREA ( 0 0 ) ( 4000 3000 ) ;\nNETS 2 ;\n")
    for name, (x1, y1, x2, y2) in (("a", a), ("b", b)):
        y = (y1 + y2) // 2
        stream.write(f"    - {name}\n      + ROUTED M2 ( {x1} {y} ) ( {x2} * ) ;\n")
    stream.write("END NETS\nEND DESIGN\n")
