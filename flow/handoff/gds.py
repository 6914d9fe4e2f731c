"""Check a level's GDS before it is handed off.

    gds.py GDS OUT LEVEL WIDTH HEIGHT [--allow-empty REGEX] [--block NAME=GDS:COUNT ...]

The flow's merge reads the kit's cells once from the kit and once more from
each block's GDS, and adds the second copy to the first, so every shape of a
cell that the block holds is there twice. OUT takes each such cell from the
block's GDS, where a cell holds exactly twice that content. The top cell must be LEVEL with the outline's size, and no cell may be
empty unless its name matches REGEX. Each block named must be placed COUNT times and must hold exactly
the shapes, layer by layer, of its own GDS.
"""
import argparse
import collections
import re
import shutil
import sys

import klayout.db as kdb


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        total = 0
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            counts[f"{info.layer}/{info.datatype}"] = total
    return counts


def contents(layout, cell):
    found = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[info.layer, info.datatype, shape.to_s(), shape.prop_id] += 1
    return found


def single_copies(layout, block, faults):
    fixed = 0
    for own in block.each_cell():
        cell = layout.cell(own.name)
        if cell is None or own.name == block.top_cell().name:
            continue
        expected = contents(block, own)
        found = contents(layout, cell)
        if found == expected:
            continue
        if found != expected + expected:
            faults.append(f"{own.name} differs from its block's copy beyond a repeat")
            continue
        for index in layout.layer_indexes():
            cell.shapes(index).clear()
        for index in block.layer_indexes():
            info = block.get_info(index)
            cell.shapes(layout.layer(info)).insert(own.shapes(index))
        fixed += 1
    return fixed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("level")
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--block", action="append", default=[])
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        sys.exit(f"FAIL {args.gds}: top cells {tops}, not {args.level}")
    top = layout.cell(args.level)
    box = top.dbbox()
    print(f"{args.level}: {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
    if abs(box.width() - args.width) > 0.01 or abs(box.height() - args.height) > 0.01:
        faults.append(f"{args.level} measures {box.width():.3f} x {box.height():.3f} um, "
                      f"not {args.width} x {args.height}")
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name))]
    if empty:
        faults.append(f"{len(empty)} empty cells: {' '.join(sorted(empty)[:10])}")

    # blocks merged from their own GDS
    fixed = 0
    for entry in args.block:
        name, rest = entry.split("=", 1)
        path, count = rest.rsplit(":", 1)
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        if placed != int(count):
            faults.append(f"{name} placed {placed} times in {args.level}, not {count}")
        own = kdb.Layout()
        own.read(path)
        doubled = single_copies(layout, own, faults)
        fixed += doubled
        print(f"{name}: {doubled} cells doubled by the merge taken once from {path}")
        expected = shape_counts(own, own.cell(name))
        found = shape_counts(layout, cell)
        print(f"{name}: placed {placed} times, {sum(found.values())} shapes on {len(found)} layers "
              f"({sum(expected.values())} in {path})")
        if found != expected:
            differing = sorted(set(found) ^ set(expected) | {k for k in found if found[k] != expected.get(k)})
            faults.append(f"{name} differs from {path} on layers {' '.join(differing[:10])}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    if fixed:
        options = kdb.SaveLayoutOptions()
        options.format = "GDS2"
        layout.write(args.out, options)
    else:
        shutil.copyfile(args.gds, args.out)
    print(f"pass  {args.out}")


if __name__ == "__main__":
    main()
