#!/usr/bin/env python3
"""usage: make_cases.py BUILD_DIR

Writes the bad floorplan reports of this folder from the flow's own reports
of a good run, one change each, so that scripts/check_floorplan.py can be
seen to fail on them."""

import copy
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))

from check_floorplan import usable_area


def load(path):
    with open(path) as report:
        return json.load(report)


def write(case, level, expect, floorplan, placed):
    folder = os.path.join(HERE, case)
    os.makedirs(folder, exist_ok=True)
    for name, report in (("floorplan.json", floorplan), ("placed.json", placed)):
        report = dict(report, generated_by="tests/cases/floorplan/make_cases.py")
        with open(os.path.join(folder, name), "w") as out:
            json.dump(report, out, indent=None, separators=(",", ":"))
            out.write("\n")
    with open(os.path.join(folder, "expect"), "w") as out:
        out.write(f"{level}\n{expect}\n")


def rotated_sram(build):
    floorplan = load(os.path.join(build, "link_partition/reports/floorplan.json"))
    placed = load(os.path.join(build, "link_partition/reports/placed.json"))
    bad = copy.deepcopy(placed)
    lower = min((m for m in bad["macros"] if m["master"].startswith("RM_")), key=lambda m: m["box"][1])
    lower["orient"] = "R0"
    write("partition_rotated_sram", "link_partition", "sram orientation", floorplan, bad)


def unmatched_constraint(build):
    """The lines that OpenSTA printed for an SDC naming a port that does not
    exist and leaving the register bus outputs without a delay."""
    floorplan = load(os.path.join(build, "link_partition/reports/floorplan.json"))
    placed = load(os.path.join(build, "link_partition/reports/placed.json"))
    bad = copy.deepcopy(placed)
    bad["sdc_messages"] = ["[WARNING STA-0366] port 'no_such_port' not found.",
                           "[WARNING STA-0471] no valid objects specified for -from."]
    bad["check_setup"] = ["Warning: There are 17 unconstrained endpoints.", "  reg_ack", "  reg_rdata[0]"]
    write("partition_unmatched_constraint", "link_partition", "constraints match", floorplan, bad)


def keepout_counted(build):
    """Rows run under the keep-out, its blockage is dropped, and the top logic
    grows until the strip reads 57% with those rows counted."""
    floorplan = load(os.path.join(build, "sesheke_laf/reports/floorplan.json"))
    placed = load(os.path.join(build, "sesheke_laf/reports/placed.json"))
    die, core = floorplan["die"], floorplan["core"]
    keepout_x0 = die[2] - (die[2] - die[0]) / 5
    bad = copy.deepcopy(floorplan)
    bad["blockages"] = [b for b in bad["blockages"]
                        if not (abs(b["box"][2] - die[2]) < 1 and abs(b["box"][3] - die[3]) < 1)]
    floor = max(m["box"][3] for m in bad["macros"] if m["master"] == "link_partition")
    for row in bad["rows"]:
        if row[1] >= floor and abs(row[2] - keepout_x0) < 1:
            row[2] = core[2]
    strip = [row for row in bad["rows"] if row[1] >= floor]
    counted = sum((r[2] - r[0]) * (r[3] - r[1]) for r in strip)
    for blockage in bad["blockages"]:
        box = blockage["box"]
        counted -= sum(max(0, min(r[2], box[2]) - max(r[0], box[0])) * max(0, min(r[3], box[3]) - max(r[1], box[1]))
                       for r in strip)
    bad["cell_area"] = round(0.57 * counted, 3)
    write("top_keepout_counted", "sesheke_laf", "strip utilization", bad, placed)


def sparse_strip(build):
    """The top logic shrinks until the strip reads 50%, under the starting
    utilization of 56% by more than its 2 points."""
    floorplan = load(os.path.join(build, "sesheke_laf/reports/floorplan.json"))
    placed = load(os.path.join(build, "sesheke_laf/reports/placed.json"))
    bad = copy.deepcopy(floorplan)
    floor = max(m["box"][3] for m in bad["macros"] if m["master"] == "link_partition")
    strip = usable_area(bad, [row for row in bad["rows"] if row[1] >= floor])
    bad["cell_area"] = round(0.50 * strip, 3)
    write("top_sparse_strip", "sesheke_laf", "strip utilization", bad, placed)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    build = sys.argv[1]
    rotated_sram(build)
    unmatched_constraint(build)
    if os.path.exists(os.path.join(build, "sesheke_laf/reports/placed.json")):
        keepout_counted(build)
        sparse_strip(build)


if __name__ == "__main__":
    main()
