"""Write a small layout that places the withdrawn macro by name, for the withdrawn-shape check to refuse.

usage: withdrawn_bad_gds.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
macro = layout.create_cell("fakeram_256x128")
macro.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 4 * 33440, 4 * 84000))
top = layout.create_cell("spe_case")
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(0, 0))))
layout.write(sys.argv[1])
