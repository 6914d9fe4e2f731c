#!/usr/bin/env python3
"""usage: make_cases.py OUT_DIR

Generates the GDS layouts of the cases in this folder's expect file into
OUT_DIR, where scripts/antenna_strict.py reads them. They are not kept in
the repository. Layer numbers come from the kit's KLayout layer properties."""

import os
import re
import sys

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
LAYER_NAMES = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "Metal1.drawing", "Via1.drawing",
               "Metal2.drawing", "Via2.drawing", "Metal3.drawing", "Recog.diode"]

WIRE_WIDTH = 0.2
VIA_SIZE = 0.19
CONTACT_SIZE = 0.16


def kit_layers():
    text = open(LAYER_PROPERTIES).read()
    found = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        if name in LAYER_NAMES:
            layer, datatype = source.split("/")
            found[name] = (int(layer), int(datatype))
    missing = [name for name in LAYER_NAMES if name not in found]
    if missing:
        sys.exit(f"no layer {', '.join(missing)} in {LAYER_PROPERTIES}")
    return found


class Case:
    def __init__(self, name, layers):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell(name)
        self.indexes = {name: self.layout.layer(*number) for name, number in layers.items()}

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(self.indexes[layer]).insert(db.DBox(x0, y0, x1, y1))

    def square(self, layer, x, y, size):
        self.box(layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)

    def gate(self):
        # 0.5 um wide, 0.13 um long: a gate area of 0.065 um2
        self.box("Activ.drawing", 0.0, 0.0, 1.0, 0.5)
        self.box("GatPoly.drawing", 0.435, -0.18, 0.565, 0.9)
        self.box("GatPoly.drawing", 0.35, 0.9, 0.65, 1.2)
        self.square("Cont.drawing", 0.5, 1.05, CONTACT_SIZE)
        self.box("Metal1.drawing", 0.35, 0.9, 1.6, 1.2)
        self.square("Via1.drawing", 1.45, 1.05, VIA_SIZE)

    def wire(self, metal2, metal3):
        """Metal2 east from the gate's via, Metal3 back west from its end."""
        y = 1.05
        east = 1.35 + metal2
        self.box("Metal2.drawing", 1.35, y - WIRE_WIDTH / 2, east, y + WIRE_WIDTH / 2)
        if metal3 > 0:
            self.square("Via2.drawing", east - 0.1, y, VIA_SIZE)
            self.box("Metal3.drawing", east - 0.2 - metal3, y - WIRE_WIDTH / 2, east, y + WIRE_WIDTH / 2)
        return east

    def diode(self, x, y, top_metal):
        """An n+ diode of 0.36 um2 at (x, y), contacted and joined upward to top_metal."""
        self.box("Activ.drawing", x - 0.3, y - 0.3, x + 0.3, y + 0.3)
        self.box("Recog.diode", x - 0.35, y - 0.35, x + 0.35, y + 0.35)
        self.square("Cont.drawing", x, y, CONTACT_SIZE)
        self.box("Metal1.drawing", x - 0.15, y - 0.15, x + 0.15, y + 0.15)
        if top_metal >= 2:
            self.square("Via1.drawing", x, y, VIA_SIZE)
            self.box("Metal2.drawing", x - 0.15, y - 0.15, x + 0.15, y + 0.15)
        if top_metal >= 3:
            self.square("Via2.drawing", x, y, VIA_SIZE)
            self.box("Metal3.drawing", x - 0.15, y - 0.15, x + 0.15, y + 0.15)

    def write(self, folder):
        path = os.path.join(folder, self.cell.name + ".gds")
        self.layout.write(path)
        return path


def no_diode(layers):
    case = Case("no_diode", layers)
    case.gate()
    case.wire(100.0, 100.0)
    return case


def diode_on_metal1(layers):
    case = Case("diode_on_metal1", layers)
    case.gate()
    case.wire(100.0, 100.0)
    case.box("Metal1.drawing", 1.6, 0.9, 2.3, 1.2)
    case.diode(2.3, 1.05, 1)
    return case


def diode_on_metal3(layers):
    """The kit's deck credits this diode to the whole net, although it joins
    the gate only once Metal3 is made."""
    case = Case("diode_on_metal3", layers)
    case.gate()
    east = case.wire(100.0, 100.0)
    case.box("Metal3.drawing", east - 0.3, 1.05, east - 0.1, 2.5)
    case.diode(east - 0.2, 2.5, 3)
    return case


def within_margin(layers):
    # Metal1 of 0.375 um2 and 66 um of Metal2 give 209, over the rule but
    # inside the accepted ratio
    case = Case("within_margin", layers)
    case.gate()
    case.wire(66.0, 0.0)
    return case


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    layers = kit_layers()
    for make in (no_diode, diode_on_metal1, diode_on_metal3, within_margin):
        print(make(layers).write(folder))


if __name__ == "__main__":
    main()
