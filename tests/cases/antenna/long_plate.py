#!/usr/bin/env python3
"""Write a gate whose poly carries a 200 um2 Metal1 plate and no diode.

usage: long_plate.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("long_plate")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


# Gate of 0.13 x 1 um with a contacted poly pad above it
box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.935, -0.3, 1.065, 2.1)
box(5, 0.7, 2.0, 1.3, 2.6)
box(6, 0.92, 2.22, 1.08, 2.38)

# Metal1 plate on the pad
box(8, 0.0, 2.0, 200.0, 3.0)
layout.write(sys.argv[1])
print(f"long_plate: wrote {sys.argv[1]}")
