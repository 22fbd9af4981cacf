# Bad case for the stricter antenna reading
#
# $PYTHON_EXE tests/antenna_strict/make_case.py KIT_CELLS.gds OUT.gds
#
# Writes a layout whose top cell strict_case holds one sg13g2_inv_1 with
# 80.6 um2 of Metal2 on its input A (gate area 0.2418 um2 in the kit's LEF):
# a cumulative ratio of about 334 with no diode, which the reading must mark
# over its tolerance of 220. Generated at run time under build/; only this
# generator is committed.

import sys

import klayout.db as kdb

cells_gds, out = sys.argv[1:3]
layout = kdb.Layout()
layout.read(cells_gds)
inv = layout.cell("sg13g2_inv_1")
if inv is None:
    sys.exit("make_case: sg13g2_inv_1 is not in " + cells_gds)
top = layout.create_cell("strict_case")
top.insert(kdb.CellInstArray(inv.cell_index(), kdb.Trans()))
um = lambda value: int(round(value / layout.dbu))
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
# Via1 on pin A (Metal1 0.31 1.52 0.625 1.85), with its Metal1 and Metal2 landing
top.shapes(metal1).insert(kdb.Box(um(0.31), um(1.52), um(0.625), um(1.85)))
top.shapes(via1).insert(kdb.Box(um(0.37), um(1.59), um(0.56), um(1.78)))
# An 80.6 um long, 1.0 um wide Metal2 wire from the pin to the west
top.shapes(metal2).insert(kdb.Box(um(-80.0), um(1.185), um(0.625), um(2.185)))
options = kdb.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)
print(f"make_case: wrote {out}")
