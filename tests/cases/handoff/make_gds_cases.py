"""usage: make_gds_cases.py OUT_DIR

Writes a small block's GDS and the tops of the gds cases of make
handoff-cases, as the flow's merge leaves them: the block's child cells hold
every shape twice. They are not kept in the repository."""

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
BOUNDARY = (189, 4)
PLACES = [(1.0, 5.0), (13.0, 5.0), (25.0, 5.0), (37.0, 5.0)]


def box(layout, cell, layer, x0, y0, x1, y1, copies=1):
    for _ in range(copies):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def place(parent, child, x, y):
    parent.insert(db.DCellInstArray(child.cell_index(), db.DTrans(x, y)))


def block_cells(layout, copies):
    """The block with a library cell and a via cell, each placed twice."""
    library = layout.create_cell("library_cell")
    box(layout, library, METAL1, 0.0, 0.0, 1.9, 0.3, copies)
    box(layout, library, (1, 0), 0.2, 0.6, 1.7, 1.4, copies)
    via = layout.create_cell("VIA_case_via1")
    box(layout, via, METAL1, -0.15, -0.15, 0.15, 0.15, copies)
    box(layout, via, VIA1, -0.095, -0.095, 0.095, 0.095, copies)
    box(layout, via, METAL2, -0.15, -0.15, 0.15, 0.15, copies)
    block = layout.create_cell("block")
    box(layout, block, BOUNDARY, 0.0, 0.0, 10.0, 10.0)
    box(layout, block, METAL2, 4.9, 0.0, 5.1, 10.0)
    for x in (1.0, 5.0):
        place(block, library, x, 2.0)
        place(block, via, x + 0.2, 2.15)
    return block, library


def top(name, places=4, copies=2, extra_block_shape=False, moved_block_shape=False, library_copies=None,
        empty_cell=False, orphan=False):
    layout = db.Layout()
    layout.dbu = 0.001
    block, library = block_cells(layout, copies)
    if library_copies:
        library.clear()
        box(layout, library, METAL1, 0.0, 0.0, 1.9, 0.3, library_copies)
        box(layout, library, (1, 0), 0.2, 0.6, 1.7, 1.4, library_copies)
    if extra_block_shape:
        box(layout, block, METAL2, 2.0, 0.0, 2.2, 10.0)
    if moved_block_shape:
        block.shapes(layout.layer(*METAL2)).transform(db.DTrans(0.5, 0.0))
    cell = layout.create_cell(name)
    box(layout, cell, BOUNDARY, 0.0, 0.0, 50.0, 20.0)
    for x, y in PLACES[:places]:
        place(cell, block, x, y)
    place(cell, library, 2.0, 1.0)
    if empty_cell:
        place(cell, layout.create_cell("spare_cell"), 20.0, 1.0)
    if orphan:
        box(layout, layout.create_cell("stray"), METAL1, 0.0, 0.0, 1.0, 1.0)
    return layout


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    own = db.Layout()
    own.dbu = 0.001
    block_cells(own, 1)
    own.write(os.path.join(folder, "block.gds"))

    cases = {
        "good": top("top"),
        "single": top("top", copies=1),
        "placed_three": top("top", places=3),
        "block_differs": top("top", extra_block_shape=True),
        "block_moved": top("top", moved_block_shape=True),
        "tripled": top("top", library_copies=3),
        "empty_cell": top("top", empty_cell=True),
        "two_tops": top("top", orphan=True),
    }
    for name, layout in cases.items():
        layout.write(os.path.join(folder, f"{name}.gds"))


main()
