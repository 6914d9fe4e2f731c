"""Add antenna values to the signal pins of a block's abstract LEF.

    openroad -python -no_init antenna.py DB IN.lef OUT.lef TABLE [BLOCK.lef ...]

Each signal pin gets the gate and diffusion area of the cells on its own net
inside the block, from the cells' LEF, and the metal and cut area of that net
on each layer, the pin's own shapes included. An input that reaches no cell
gets its metal alone. The areas on a layer are the sum of the net's shapes there, so
overlaps at bends and vias count twice and the value is an upper bound.
Macros read their values from the BLOCK.lef files given.
"""
import re
import sys

import odb


def block_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M):
            for pin, lines in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
                gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA (\S+)", lines))
                diff = sum(float(v) for v in re.findall(r"ANTENNADIFFAREA (\S+)", lines))
                if "ANTENNA" in lines:
                    pins[macro, pin] = (gate, diff)
    return pins


def shape_areas(net, dbu):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes = [(box.getTechLayer().getName(), box.getDX() * box.getDY()) for box in via.getBoxes()]
            else:
                box = shape.getBox()
                boxes = [(shape.getTechLayer().getName(), box.dx() * box.dy())]
            for layer, area in boxes:
                areas[layer] = areas.get(layer, 0.0) + area / dbu / dbu
    return areas


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    db_path, lef_in, lef_out, table_path = sys.argv[1:5]
    macros = block_pins(sys.argv[5:])

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()
    order = {layer.getName(): index for index, layer in enumerate(tech.getLayers())}
    cuts = {layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"}

    values = {}
    rows = []
    faults = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        net = bterm.getNet()
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            master = mterm.getMaster()
            if master.isBlock():
                key = (master.getName(), mterm.getName())
                if key not in macros:
                    faults.append(f"{name}: {key[0]}/{key[1]} has no antenna values")
                    continue
                gate += macros[key][0]
                diff += macros[key][1]
                continue
            if mterm.hasDefaultAntennaModel():
                gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
            diff += sum(area for area, _ in mterm.getDiffArea())
        # the pin's own shapes count as the net's metal
        areas = shape_areas(net, dbu)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                areas[layer] = areas.get(layer, 0.0) + box.getDX() * box.getDY() / dbu / dbu
        pin_layers = sorted({box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()},
                            key=order.get)
        metals = [layer for layer in areas if layer not in cuts]
        top = max(metals, key=order.get) if metals else "-"
        values[name] = (gate, diff, areas)
        rows.append((name, bterm.getIoType(), ",".join(pin_layers), top, gate, diff,
                     sum(area for layer, area in areas.items() if layer not in cuts)))

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(f"antenna.py: {len(faults)} pins without antenna values")

    # values after USE, in the order that LEF gives them
    text = open(lef_in).read()
    written = 0

    def annotate(match):
        nonlocal written
        pin, head, rest = match.group(1), match.group(2), match.group(3)
        if pin not in values:
            return match.group(0)
        gate, diff, areas = values[pin]
        lines = []
        for layer in sorted(areas, key=order.get):
            kind = "CUT" if layer in cuts else "METAL"
            lines.append(f"    ANTENNAPARTIAL{kind}AREA {areas[layer]:.4f} LAYER {layer} ;\n")
        if diff > 0.0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
        if gate > 0.0:
            lines.append("    ANTENNAMODEL OXIDE1 ;\n")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;\n")
        written += 1
        return f"  PIN {pin}\n{head}{''.join(lines)}{rest}"

    text = re.sub(r"^  PIN (\S+)\n((?:    (?:DIRECTION|USE) [^\n]*\n)+)(.*?^  END \1\n)", annotate, text,
                  flags=re.S | re.M)
    if written != len(values):
        sys.exit(f"antenna.py: {written} of {len(values)} signal pins found in {lef_in}")
    with open(lef_out, "w") as out:
        out.write(text)

    with open(table_path, "w") as table:
        table.write("pin direction pin_layers top_inside_layer gate_um2 diffusion_um2 metal_um2\n")
        for name, direction, layers, top, gate, diff, metal in rows:
            table.write(f"{name} {direction} {layers} {top} {gate:.4f} {diff:.4f} {metal:.2f}\n")
    print(f"antenna.py: {written} signal pins of {block.getName()} annotated in {lef_out}")


if __name__ == "__main__":
    main()
