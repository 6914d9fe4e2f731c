#!/usr/bin/env python3

import re
import sys
from collections import defaultdict

# flop area grows by this much when scan_replace swaps dfrbpq_1 for sdfrbpq_1
SCAN_FLOP_GROWTH_UM2 = 63.504 - 48.9888

PER_LINK_UNITS = ("phase_tracker", "frame_aligner", "delay_line")
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
LARGEST_CONES = 10


def fail(message):
    sys.exit(f"unit_area: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def kind_of(cell):
    if cell.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_s?dfr", cell):
        return "flop"
    if "lgcp" in cell:
        return "gate"
    return "logic"


def rounding_step(text):
    mantissa, _, exponent = text.upper().partition("E")
    decimals = len(mantissa.partition(".")[2])
    return 10.0 ** (int(exponent or 0) - decimals)


# statistics

SKIPPED_LINES = (
    r"\s*",
    r"\d+\. Printing statistics\.",
    r"\s*\+-+Local Count, excluding submodules\.",
    r"\s*\|\s+\+-Local Area, excluding submodules\.",
    r"\s*\|\s+\|\s*",
    r"\s*\d+\s+-\s+\S.*",
    r"\s*\d+\s+[0-9.E+\-]+\s+cells",
    r"\s*Chip area for module '.*': [0-9.]+",
    r"\s*of which used for sequential elements: .*",
)


def read_statistics(path):
    text = read_text(path)
    if "=== design hierarchy ===" not in text:
        fail(f"{path}: no design hierarchy section")
    text = text.split("=== design hierarchy ===")[0]

    modules = {}
    best_area = {}
    module = None
    for number, line in enumerate(text.splitlines(), 1):
        heading = re.fullmatch(r"=== (\S+) ===", line)
        cell = re.fullmatch(r"\s*(\d+)\s+([0-9.E+\-]+)\s+((sg13g2|RM_IHPSG13)_\S+)", line)
        if heading:
            module = heading.group(1)
            modules[module] = {}
        elif cell and module:
            count = int(cell.group(1))
            name = cell.group(3)
            modules[module][name] = count
            error = rounding_step(cell.group(2)) / count
            if name not in best_area or error < best_area[name][1]:
                best_area[name] = (float(cell.group(2)) / count, error)
        elif not any(re.fullmatch(pattern, line) for pattern in SKIPPED_LINES):
            fail(f"{path}:{number}: cannot parse: {line.strip()}")

    if not modules:
        fail(f"{path}: no module sections")
    unit_area = {name: area for name, (area, _) in best_area.items()}
    return modules, unit_area


# netlist

def bits_of(expression):
    expression = expression.strip().strip("{}")
    return [bit.replace("\\", "").strip() for bit in expression.split(",") if bit.strip()]


def read_netlist(path):
    text = read_text(path)
    modules = {}
    module = None
    instance = None
    for number, line in enumerate(text.splitlines(), 1):
        start = re.match(r"module (\S+) ?\(", line)
        port = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
        cell = re.fullmatch(r"  (\\\S+|\S+)\s+(\\\S+|\S+)\s*\(", line)
        pin = re.fullmatch(r"\s+\.(\w+)\((.*)\),?", line)
        if start:
            module = {"inputs": set(), "outputs": set(), "cells": []}
            modules[start.group(1).lstrip("\\")] = module
        elif line.startswith("endmodule"):
            module = None
        elif module is None:
            continue
        elif port:
            module[port.group(1) + "s"].add(port.group(3).lstrip("\\"))
        elif cell and cell.group(1) not in ("wire", "input", "output"):
            instance = {"type": cell.group(1).lstrip("\\"), "name": cell.group(2).lstrip("\\")}
            instance["pins"] = {}
            module["cells"].append(instance)
        elif pin and instance:
            instance["pins"][pin.group(1)] = bits_of(pin.group(2))
        elif line.strip().startswith("assign"):
            fail(f"{path}:{number}: assign statements are not handled: {line.strip()}")

    if not modules:
        fail(f"{path}: no modules")
    return modules


def register_of(flop):
    name = flop.split("$_")[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[k]", name)


def port_of(net):
    return re.sub(r"\[\d+\]$", "", net)


# tables

def table(header, rows):
    rows = [[str(field) for field in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(f"{field:<{width}}" for field, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(f"{field:<{width}}" for field, width in zip(row, widths)).rstrip())
    lines.append(border)
    print("\n".join(lines))
    print()


def unit_table(statistics, unit_area, netlist):
    missing = [module for module in netlist if module not in statistics]
    if missing:
        more = f" and {len(missing) - 1} more modules" if len(missing) > 1 else ""
        fail(f"no statistics section for {missing[0]}{more}")

    units = defaultdict(list)
    gates = defaultdict(lambda: [0, 0.0])
    for module, cells in statistics.items():
        unit = module.split("$")[0]
        if unit == "clock_gate":
            continue
        logic = sum(count for cell, count in cells.items() if kind_of(cell) in ("logic", "flop"))
        flops = sum(count for cell, count in cells.items() if kind_of(cell) == "flop")
        area = sum(count * unit_area[cell] for cell, count in cells.items() if kind_of(cell) in ("logic", "flop"))
        area += flops * SCAN_FLOP_GROWTH_UM2
        units[unit].append((module.partition("$")[2] or module, logic, flops, area))

    # clock gates count with the unit that instantiates them
    owners = {path: unit for unit, instances in units.items() for path, *_ in instances}
    for module, cells in statistics.items():
        if not module.startswith("clock_gate$"):
            continue
        path = module.partition("$")[2]
        while path and path not in owners:
            path = path.rpartition(".")[0]
        if not path:
            fail(f"no unit instantiates {module}")
        gates[owners[path]][0] += sum(count for cell, count in cells.items() if kind_of(cell) == "gate")
        gates[owners[path]][1] += sum(count * unit_area[cell] for cell, count in cells.items())

    rows = []
    total_logic = total_flops = total_gates = 0
    total_area = 0.0
    for unit, instances in sorted(units.items()):
        count = len(instances)
        logic = [instance[1] for instance in instances]
        flops = sum(instance[2] for instance in instances)
        gate_count, gate_area = gates[unit]
        area = sum(instance[3] for instance in instances) + gate_area
        rows.append([
            unit, count, f"{sum(logic) / count:.1f}", f"{min(logic)} to {max(logic)}",
            f"{flops / count:.1f}", f"{gate_count / count:.1f}", f"{area / count:,.0f}",
            f"{sum(logic):,}", f"{area:,.0f}"])
        total_logic += sum(logic)
        total_flops += flops
        total_gates += gate_count
        total_area += area
    rows.append(["total", "", "", "", f"{total_flops:,}", f"{total_gates:,}", "",
                 f"{total_logic:,}", f"{total_area:,.0f}"])

    print("Cells per unit, per instance and in total (area with scan in um2):")
    print()
    table(["unit", "instances", "logic cells", "range", "flip-flops", "clock gates", "area with scan",
           "logic cells, total", "area with scan, total"], rows)


def first_instance(netlist, unit):
    for name in netlist:
        if name.split("$")[0] == unit:
            return name
    fail(f"netlist has no {unit}")


def flop_table(netlist, unit):
    module = first_instance(netlist, unit)
    registers = defaultdict(set)
    bits = defaultdict(int)
    for cell in netlist[module]["cells"]:
        if kind_of(cell["type"]) == "flop":
            name = register_of(cell["name"])
            bits[name] += 1
            registers[name].add(re.sub(r"(\[\d+\])+\$_.*$", "", cell["name"]))
    order = sorted(bits, key=lambda name: (-bits[name], name))
    rows = [[name, len(registers[name]), bits[name]] for name in order]
    rows.append(["total", "", sum(bits.values())])
    print(f"Flip-flops of {module}:")
    print()
    table(["register", "copies", "bits"], rows)


def cone_table(netlist, unit):
    module = first_instance(netlist, unit)
    definition = netlist[module]
    drivers = {}
    for cell in definition["cells"]:
        outputs = netlist[cell["type"]]["outputs"] if cell["type"] in netlist else OUTPUT_PINS
        for pin, nets in cell["pins"].items():
            if pin in outputs:
                for net in nets:
                    drivers[net] = cell

    # endpoints: flop data pins, submodule inputs and output ports
    endpoints = defaultdict(list)
    for cell in definition["cells"]:
        if cell["type"] in netlist:
            for pin, nets in cell["pins"].items():
                if pin not in netlist[cell["type"]]["outputs"]:
                    endpoints[re.sub(r"\[\d+\]", "[k]", cell["name"]) + "." + pin] += nets
        elif kind_of(cell["type"]) == "flop":
            endpoints[register_of(cell["name"])] += cell["pins"]["D"]
    for net, cell in drivers.items():
        if port_of(net) in definition["outputs"] and kind_of(cell["type"]) in ("logic", "buffer"):
            endpoints["output " + port_of(net)].append(net)

    def fan_in(net, cone):
        cell = drivers.get(net)
        if cell is None or cell["type"] in netlist or kind_of(cell["type"]) in ("flop", "tie"):
            return
        if id(cell) in cone:
            return
        cone[id(cell)] = kind_of(cell["type"]) == "logic"
        for pin, nets in cell["pins"].items():
            if pin not in OUTPUT_PINS:
                for each in nets:
                    fan_in(each, cone)

    cones = {}
    for name, nets in endpoints.items():
        cone = {}
        for net in nets:
            fan_in(net, cone)
        cones[name] = {cell for cell, counted in cone.items() if counted}

    users = defaultdict(int)
    for cone in cones.values():
        for cell in cone:
            users[cell] += 1

    cells = [cell for cell in definition["cells"] if cell["type"] not in netlist]
    logic = sum(1 for cell in cells if kind_of(cell["type"]) == "logic")
    covered = set().union(*cones.values())
    largest = sorted((name for name in cones if cones[name]), key=lambda name: (-len(cones[name]), name))
    largest = largest[:LARGEST_CONES]
    rows = [[name, len(endpoints[name]), len(cones[name]), sum(1 for cell in cones[name] if users[cell] > 1)]
            for name in largest]
    rows.append(["all cones", "", len(covered), ""])
    print(f"Largest combinational cones of {module}, {logic} combinational cells:")
    print()
    table(["register or port", "bits", "cells", "shared"], rows)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_area.py NETLIST STATISTICS")
    netlist = read_netlist(sys.argv[1])
    statistics, unit_area = read_statistics(sys.argv[2])

    unit_table(statistics, unit_area, netlist)

    for unit in PER_LINK_UNITS + ("frame_store", "partition_regs"):
        flop_table(netlist, unit)

    for unit in PER_LINK_UNITS:
        cone_table(netlist, unit)


if __name__ == "__main__":
    main()
