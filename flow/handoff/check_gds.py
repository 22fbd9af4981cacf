# Completeness of a hand-off GDS

import sys

import klayout.db as db

path, top, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
print(f"check_gds.py: reading {path}")

# Note the cells that the macro GDS files leave empty
# The SRAM GDS holds a few empty bit-cell kit cells, which are not missing.
empty_in_sources = set()
for source in sources:
    macro = db.Layout()
    macro.read(source)
    empty_in_sources |= {cell.name for cell in macro.each_cell() if cell.is_empty()}
layout = db.Layout()
layout.read(path)

# Check the top cell and every cell below it
names = [cell.name for cell in layout.top_cells()]
if names != [top]:
    sys.exit(f"check_gds.py: FAIL, {path} has top cells {names}, not {top}")
empty = []
for index in layout.cell(top).called_cells():
    cell = layout.cell(index)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 and cell.child_cells() == 0 and cell.name not in empty_in_sources:
        empty.append(cell.name)
if empty:
    sys.exit(f"check_gds.py: FAIL, {path} has cells without layout: {' '.join(sorted(empty))}")
print(f"check_gds.py: {path} holds the layout of all {len(layout.cell(top).called_cells())} cells below {top}")
