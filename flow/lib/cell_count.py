#!/usr/bin/env python3

import re
import sys

# flop area grows by this much when scan_replace swaps dfrbpq_1 for sdfrbpq_1
SCAN_FLOP_GROWTH_UM2 = 63.504 - 48.9888


def read_totals(path):
    with open(path) as report:
        text = report.read()
    start = text.find("=== design hierarchy ===")
    if start < 0:
        sys.exit(f"{path}: no design hierarchy section")
    totals = {}
    for line in text[start:].splitlines():
        match = re.match(r"\s+(\d+)\s+([0-9.E+\-]+)\s+((sg13g2|RM_IHPSG13)_\S+)$", line)
        if match:
            totals[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not totals:
        sys.exit(f"{path}: no cells read")
    return totals


def group_of(cell):
    if cell.startswith("RM_"):
        return "macros"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffers"
    if re.match(r"sg13g2_tie(hi|lo)", cell):
        return "ties"
    return "logic"


def main():
    netlist, stat = sys.argv[1], sys.argv[2]
    totals = read_totals(stat)
    groups = {}
    for cell, (count, area) in totals.items():
        name = group_of(cell)
        count_sum, area_sum = groups.get(name, (0, 0.0))
        groups[name] = (count_sum + count, area_sum + area)
    flops = sum(count for cell, (count, _) in totals.items() if re.match(r"sg13g2_s?dfr", cell))
    gates = sum(count for cell, (count, _) in totals.items() if "lgcp" in cell)
    logic_count, logic_area = groups.get("logic", (0, 0.0))
    print(f"netlist {netlist}")
    for name in ("logic", "buffers", "ties", "macros"):
        count, area = groups.get(name, (0, 0.0))
        print(f"{name:8} {count:7d} cells {area:12.1f} um2")
    print(f"flops    {flops:7d}")
    print(f"gates    {gates:7d}")
    print(f"logic area with scan flops {logic_area + flops * SCAN_FLOP_GROWTH_UM2:.1f} um2")


if __name__ == "__main__":
    main()
