#!/usr/bin/env python3
"""usage: outline.py link_partition CELLS_TXT
       outline.py sesheke_laf PARTITION_LEF"""

import math
import re
import sys

ROW = 3.78
SITE = 0.48
GRID = 0.005
MARGIN_X = 5.28
MARGIN_Y = 7.56

# partition
UTILIZATION = 0.52
SRAM_WIDTH = 702.83
SRAM_HEIGHT = 136.97
HALO_X = 4.8
HALO_Y = 3.78

# top
SOUTH_ROWS = 5 * ROW
CLEARANCE = 5 * ROW
CHANNEL = 28.8
TURN = 20.0


def snap(value, grid, up=True):
    steps = value / grid
    return grid * (math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9))


def read_cell_area(path):
    with open(path) as cells:
        text = cells.read()
    scan = re.search(r"logic area with scan flops ([0-9.]+) um2", text)
    ties = re.search(r"^ties\s+\d+ cells\s+([0-9.]+) um2", text, re.M)
    if not scan or not ties:
        sys.exit(f"{path}: no cell area")
    return float(scan.group(1)) + float(ties.group(1))


def usable(width):
    """Rows of a P-wide partition less the two SRAMs and their halo rows."""
    core_width = width - 2 * MARGIN_X
    core_height = snap(1.2 * width - 2 * MARGIN_Y, ROW, up=False)
    sram_rows = math.ceil((SRAM_HEIGHT + 2 * HALO_Y) / ROW) * ROW
    return core_width * core_height - 2 * (SRAM_WIDTH + HALO_X) * sram_rows


def top_outline(width, height):
    """H from the stack below the keep-out, W = 3H."""
    top_height = snap((MARGIN_Y + SOUTH_ROWS + height + CLEARANCE) / 0.9, 2 * GRID)
    row_width = 4 * width + 3 * CHANNEL
    if 3 * top_height < row_width + 2 * MARGIN_X:
        top_height = snap((row_width + 2 * MARGIN_X) / 3, 2 * GRID)
    return top_height, 3 * top_height


def band_width(width, height):
    """Widest pin band whose east end in u_part3 stays TURN west of the keep-out."""
    top_height, top_width = top_outline(width, height)
    side = (top_width - (4 * width + 3 * CHANNEL)) / 2
    part3 = side + 3 * (width + CHANNEL)
    return snap(0.8 * top_width - TURN - part3 - MARGIN_X, SITE, up=False)


def partition(cells_path):
    area = read_cell_area(cells_path)
    needed = area / UTILIZATION
    width = snap(math.sqrt(needed / 1.2), SITE)
    while usable(width) < needed:
        width += SITE
    height = snap(1.2 * width, GRID)
    print(f"# cell area {area:.0f} um2, rows {usable(width):.0f} um2, {100 * area / usable(width):.1f}%")
    print(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}")
    print(f"export CORE_AREA = {MARGIN_X} {MARGIN_Y} {width - MARGIN_X:.3f} {height - MARGIN_Y:.3f}")
    print(f"export PIN_BAND_WIDTH = {band_width(width, height):.2f}")


def top(lef_path):
    with open(lef_path) as lef:
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read(), re.M)
    if not size:
        sys.exit(f"{lef_path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    top_height, top_width = top_outline(width, height)
    print(f"# partition {width} x {height}")
    print(f"export DIE_AREA = 0 0 {top_width:.3f} {top_height:.3f}")
    print(f"export CORE_AREA = {MARGIN_X} {MARGIN_Y} {top_width - MARGIN_X:.3f} {top_height - MARGIN_Y:.3f}")
    print(f"export PARTITION_CHANNEL = {CHANNEL}")
    print(f"export SOUTH_ROWS = {SOUTH_ROWS:.2f}")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("link_partition", "sesheke_laf"):
        sys.exit(__doc__)
    if sys.argv[1] == "link_partition":
        partition(sys.argv[2])
    else:
        top(sys.argv[2])


if __name__ == "__main__":
    main()
