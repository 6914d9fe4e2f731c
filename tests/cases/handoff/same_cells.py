"""usage: same_cells.py GDS BLOCK_GDS

Fails unless every cell of BLOCK_GDS is in GDS with exactly the same shapes,
for the good case of make handoff-cases."""

import collections
import sys

import klayout.db as db


def contents(layout, cell):
    found = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[info.layer, info.datatype, shape.to_s()] += 1
    return found


layout = db.Layout()
layout.read(sys.argv[1])
block = db.Layout()
block.read(sys.argv[2])
differing = [cell.name for cell in block.each_cell()
             if layout.cell(cell.name) is None or contents(layout, layout.cell(cell.name)) != contents(block, cell)]
if differing:
    sys.exit(f"differ from {sys.argv[2]}: {' '.join(differing)}")
print(f"{block.cells()} cells as in {sys.argv[2]}")
