#!/usr/bin/env python3
"""usage: check_floorplan.py LEVEL FLOORPLAN_JSON PLACED_JSON"""

import json
import re
import sys

GRID = 0.005
ROW = 3.78
SITE = 0.48

PARTITION_UTILIZATION = 0.52
TOP_STRIP_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_CHANNEL = (30.0, 60.0)
PARTITION_CHAINS = 4
TOP_CHANNEL_MAX = 30.0
KEEPOUT_CLEARANCE_MIN = 10.0
BAND_TURN_MIN = 10.0
SUPPLY_LAYERS = {"link_partition": {"Metal1", "Metal4", "Metal5", "TopMetal1"},
                 "sesheke_laf": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}}
ROUTING = {"link_partition": ("Metal2", "Metal5"), "sesheke_laf": ("Metal2", "TopMetal1")}
SIGNAL_PIN_LAYERS = {"link_partition": {"Metal2", "Metal3", "Metal4", "Metal5"},
                     "sesheke_laf": {"Metal2", "Metal3", "Metal4", "Metal5"}}
EVERY_LAYER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_WEST_PORTS = ["core_clk", "core_rst_n", "hclk", "hresetn", "hsel", "haddr", "htrans",
                  "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp",
                  "bx_strobe", "cal_start", "scan_en", "test_mode", "scan_in", "scan_out"]
TOP_NORTH_PORTS = ["map_bits", "map_status", "map_strobe", "cal_trigger"]


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def rule(self, name, ok, detail):
        status = "pass" if ok else "FAIL"
        print(f"{status:4}  {name}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-6


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin["name"])


def port_index(pin):
    match = re.search(r"\[(\d+)\]$", pin["name"])
    return int(match.group(1)) if match else 0


def edge_of(pin, die):
    x0, y0, x1, y1 = pin["box"]
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 0.01 else "inside"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def keepout_region(report):
    die = report["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    return [die[2] - width / 5, die[3] - height / 10, die[2], die[3]]


def usable_area(report, rows=None):
    """Row area that can take cells. Rows already stop at macros and halos.
    Placement blockages (channels, the keep-out) come off, and at the top the
    keep-out comes off as the architecture draws it, blocked or not."""
    rows = report["rows"] if rows is None else rows
    cuts = [b["box"] for b in report["blockages"]]
    if report["design"] == "sesheke_laf":
        cuts.append(keepout_region(report))
    total = 0.0
    for row in rows:
        spans = sorted((max(c[0], row[0]), min(c[2], row[2])) for c in cuts
                       if c[1] < row[3] and c[3] > row[1] and c[0] < row[2] and c[2] > row[0])
        covered, reach = 0.0, row[0]
        for start, end in spans:
            start = max(start, reach)
            if end > start:
                covered += end - start
                reach = end
        total += (row[2] - row[0] - covered) * (row[3] - row[1])
    return total


def check_utilization(check, level, floorplan):
    if not floorplan["rows"] or floorplan["cell_area"] <= 0:
        check.rule("utilization", False, "report has no rows or no cells")
        return
    usable = usable_area(floorplan)
    whole = floorplan["cell_area"] / usable
    if level == "link_partition":
        ok = abs(whole - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE
        check.rule("utilization", ok, f"{100 * whole:.1f}% of {usable:.0f} um2, "
                   f"target {100 * PARTITION_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")
        return
    # every top cell at floorplan is top logic, which belongs in the strip
    partitions = [m for m in floorplan["macros"] if m["master"] == "link_partition"]
    if not partitions:
        check.rule("strip utilization", False, "no partitions in the floorplan")
        return
    strip_floor = max(m["box"][3] for m in partitions)
    strip_rows = [row for row in floorplan["rows"] if row[1] >= strip_floor]
    strip_usable = usable_area(floorplan, strip_rows)
    if strip_usable <= 0:
        check.rule("strip utilization", False, "the strip has no usable rows")
        return
    strip = floorplan["cell_area"] / strip_usable
    ok = abs(strip - TOP_STRIP_UTILIZATION) <= UTILIZATION_TOLERANCE
    check.rule("strip utilization", ok, f"{100 * strip:.1f}% of {strip_usable:.0f} um2, "
               f"target {100 * TOP_STRIP_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")
    check.rule("top utilization", True, f"{100 * whole:.1f}% of {usable:.0f} um2 over the whole level (figure only)")


def check_macros_legal(check, report):
    core = report["core"]
    bad = []
    for macro in report["macros"]:
        box = macro["box"]
        if macro["status"] not in ("FIRM", "FIXED", "LOCKED"):
            bad.append(f"{macro['name']} is {macro['status']}")
        if not all(on_grid(v) for v in box):
            bad.append(f"{macro['name']} is off the {GRID} um grid")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            bad.append(f"{macro['name']} leaves the core")
    for i, first in enumerate(report["macros"]):
        for second in report["macros"][i + 1:]:
            if overlap(first["box"], second["box"]) > 0:
                bad.append(f"{first['name']} overlaps {second['name']}")
    check.rule("macros legal", not bad and bool(report["macros"]), "; ".join(bad) or f"{len(report['macros'])} macros")


def check_partition_macros(check, report):
    srams = [m for m in report["macros"] if m["master"] == SRAM]
    if len(srams) != 2:
        check.rule("sram pair", False, f"{len(srams)} SRAMs")
        return
    upper, lower = sorted(srams, key=lambda m: -m["box"][1])
    core = report["core"]
    check.rule("sram orientation", upper["orient"] == "R0" and lower["orient"] == "MX",
               f"upper {upper['orient']}, lower {lower['orient']} (R0 above, MX below)")
    east = all(core[2] - m["box"][2] < SITE + 1e-6 for m in srams)
    north = core[3] - upper["box"][3] < ROW + 1e-6
    check.rule("sram corner", east and north and upper["box"][0] == lower["box"][0],
               f"east gaps {[round(core[2] - m['box'][2], 3) for m in srams]}, north gap {core[3] - upper['box'][3]:.3f}")
    channel = upper["box"][1] - lower["box"][3]
    check.rule("sram channel", SRAM_CHANNEL[0] <= channel <= SRAM_CHANNEL[1],
               f"{channel:.2f} um between the faces")


def pins_by_port(report):
    ports = {}
    for pin in report["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        ports.setdefault(port_name(pin), []).append(pin)
    for name in ports:
        ports[name].sort(key=port_index)
    return ports


def in_order(pins, axis):
    positions = [centre(pin["box"])[axis] for pin in pins]
    return all(a < b for a, b in zip(positions, positions[1:]))


def check_partition_pins(check, report):
    die = report["die"]
    core = report["core"]
    ports = pins_by_port(report)
    samples = ports.get("sample_in", [])
    check.rule("sample pins", len(samples) == 256 or len(samples) % 8 == 0 and samples
               and all(edge_of(p, die) == "south" for p in samples) and in_order(samples, 0),
               f"{len(samples)} on the south edge in link order")
    band = [p for name, pins in ports.items() if name != "sample_in" for p in pins]
    wrong = [p["name"] for p in band if edge_of(p, die) != "north"]
    check.rule("band pins on north", band and not wrong, f"{len(band)} pins, off the north edge: {wrong[:5]}")
    limit = report["pin_band_width"]
    if band and limit:
        width = max(p["box"][2] for p in band) - core[0]
        check.rule("band width", width <= limit, f"{width:.1f} um from the core's west edge, at most {limit}")
    else:
        check.rule("band width", False, "no band pins or no band width in the report")
    frames = []
    for link in range(len(samples) // 8):
        frames.append(ports.get("frame_bits", [])[6 * link:6 * link + 6] + ports.get("frame_status", [])[2 * link:2 * link + 2])
    order = [centre(p["box"])[0] for group in frames for p in group]
    check.rule("frame pins in link order", bool(order) and all(a < b for a, b in zip(order, order[1:])),
               f"{len(order)} frame pins")


def keepout_of(report):
    die = report["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    for blockage in report["blockages"]:
        box = blockage["box"]
        if abs(box[2] - die[2]) < ROW and abs(box[3] - die[3]) < ROW and not blockage["soft"]:
            return box, width, height
    return None, width, height


def check_top_macros(check, report):
    parts = sorted([m for m in report["macros"] if m["master"] == "link_partition"], key=lambda m: m["name"])
    names = [m["name"] for m in parts]
    check.rule("partitions", names == [f"u_part{i}" for i in range(4)], f"{names}")
    if len(parts) != 4:
        return
    check.rule("partition orientation", all(m["orient"] == "R0" for m in parts), f"{[m['orient'] for m in parts]}")
    xs = [m["box"][0] for m in parts]
    check.rule("partitions in link order", xs == sorted(xs) and len({m["box"][1] for m in parts}) == 1,
               f"west edges {xs}")
    channels = [parts[i + 1]["box"][0] - parts[i]["box"][2] for i in range(3)]
    check.rule("partition channels", all(0 < c <= TOP_CHANNEL_MAX for c in channels), f"{[round(c, 2) for c in channels]} um")
    south = [row for row in report["rows"] if row[3] <= parts[0]["box"][1] + 1e-6]
    check.rule("south rows", len(south) > 0, f"{len(south)} rows below the partitions")
    keepout, width, height = keepout_of(report)
    if keepout is None:
        check.rule("keep-out", False, "no hard placement blockage at the north-east corner")
        return
    size_ok = abs((keepout[2] - keepout[0]) - width / 5) < SITE * 2 and abs((keepout[3] - keepout[1]) - height / 10) < ROW
    check.rule("keep-out size", size_ok, f"{keepout[2] - keepout[0]:.1f} x {keepout[3] - keepout[1]:.1f} um against W/5 x H/10 = {width / 5:.1f} x {height / 10:.1f}")
    covered = {o["layer"] for o in report["obstructions"] if overlap(o["box"], keepout) >= area(keepout) - 1e-3}
    missing = [layer for layer in EVERY_LAYER if layer not in covered]
    check.rule("keep-out blocks every layer", not missing, f"layers not blocked: {missing}")
    clearance = keepout[1] - max(m["box"][3] for m in parts)
    check.rule("keep-out clearance", clearance >= KEEPOUT_CLEARANCE_MIN, f"{clearance:.2f} um above the partitions")
    band_end = parts[3].get("pins_box", [0, 0, 0, 0])[2]
    check.rule("u_part3 band west of keep-out", "pins_box" in parts[3] and band_end + BAND_TURN_MIN <= keepout[0],
               f"band ends at {band_end:.1f}, keep-out starts at {keepout[0]:.1f}")
    return keepout


def check_keepout_empty(check, report, keepout):
    blockage = next(b for b in report["blockages"] if b["box"] == keepout)
    inside = blockage["cells"]
    pins = [p["name"] for p in report["pins"] if overlap(p["box"], keepout) > 0]
    wires = blockage["supply_shapes"]
    check.rule("keep-out empty", not inside and not pins and wires == 0,
               f"cells {inside[:5]}, pins {pins[:5]}, supply shapes {wires}")


def check_top_pins(check, report, keepout):
    die = report["die"]
    ports = pins_by_port(report)
    parts = sorted([m for m in report["macros"] if m["master"] == "link_partition"], key=lambda m: m["name"])
    samples = ports.get("phy_sample", [])
    per_part = len(samples) // 4 if samples else 0
    under = all(edge_of(p, die) == "south" and parts[i // per_part]["box"][0] <= centre(p["box"])[0] <= parts[i // per_part]["box"][2]
                for i, p in enumerate(samples)) if samples and len(parts) == 4 else False
    check.rule("phy_sample pins", under and in_order(samples, 0), f"{len(samples)} on the south edge under their partitions")
    north = [p for name in TOP_NORTH_PORTS for p in ports.get(name, [])]
    west_of = keepout[0] if keepout else 0
    ok = north and all(edge_of(p, die) == "north" and p["box"][2] <= west_of for p in north)
    check.rule("map pins", ok, f"{len(north)} on the north edge west of the keep-out")
    links = len(ports.get("map_status", [])) // 2
    order = [centre(p["box"])[0] for link in range(links)
             for p in ports["map_bits"][6 * link:6 * link + 6] + ports["map_status"][2 * link:2 * link + 2]]
    check.rule("map pins in link order", bool(order) and all(a < b for a, b in zip(order, order[1:])), f"{links} links")
    west = [p for name in TOP_WEST_PORTS for p in ports.get(name, [])]
    wrong = [p["name"] for p in west if edge_of(p, die) != "west"]
    check.rule("west pins", west and not wrong, f"{len(west)} pins, off the west edge: {wrong[:5]}")


def check_chains(check, level, report):
    chains = report["chains"]
    if level == "link_partition":
        own = chains
        expected = {f"scan_in[{i}]": ("core_clk", f"scan_out[{i}]") for i in range(PARTITION_CHAINS)}
    else:
        own = [c for c in chains if c["length"] > 0]
        expected = {f"scan_in[{16 + i}]": ("core_clk", f"scan_out[{16 + i}]") for i in range(3)}
        expected["scan_in[19]"] = ("hclk", "scan_out[19]")
    found = {c["scan_in"]: c for c in own}
    check.rule("chain count", sorted(found) == sorted(expected), f"{len(own)} chains: {sorted(found)}")
    for name, (clock, scan_out) in sorted(expected.items()):
        chain = found.get(name)
        if chain is None:
            check.rule(f"chain {name}", False, "missing")
            continue
        ok = (chain["clocks"] == [clock] and scan_out in chain["scan_out"].split()
              and chain["length"] > 1 and chain["forks"] == 0)
        check.rule(f"chain {name}", ok, f"{chain['length']} flops to {chain['scan_out']}, clocks {chain['clocks']}")
        first_stage = re.search(r"(^|[./])stage1[^./]*$", chain["last"]) is not None
        check.rule(f"chain {name} end", not first_stage and chain["last"] != "", f"ends on {chain['last']}")
    stitched = sum(c["length"] for c in own)
    check.rule("every flop on a chain", report["flops"] == report["scan_flops"] == stitched,
               f"{report['flops']} flops, {report['scan_flops']} scan flops, {stitched} on chains")


def check_layers(check, level, report):
    low, high = ROUTING[level]
    check.rule("routing layers", (report["min_routing_layer"], report["max_routing_layer"]) == (low, high),
               f"{report['min_routing_layer']} to {report['max_routing_layer']}, want {low} to {high}")
    grid = set(report["grid_layers"])
    check.rule("grid layers", grid and grid <= SUPPLY_LAYERS[level], f"{sorted(grid)}")
    supply_pins = {p["layer"] for p in report["pins"] if p["use"] in ("POWER", "GROUND")}
    want = {"link_partition": {"TopMetal1"}, "sesheke_laf": {"TopMetal2"}}[level]
    check.rule("supply pin layer", supply_pins == want, f"{sorted(supply_pins)}")
    signal = {p["layer"] for p in report["pins"] if p["use"] not in ("POWER", "GROUND")}
    check.rule("signal pin layers", signal and signal <= SIGNAL_PIN_LAYERS[level], f"{sorted(signal)}")


def check_ci(check, report):
    check.rule("supply pins connected", not report["open_supply_pins"],
               f"{len(report['open_supply_pins'])} open: {report['open_supply_pins'][:5]}")
    for result in report["supply_checks"]:
        check.rule(f"grid {result['net']}", result["passed"], result["message"] or "connected")
    unmatched = [line for line in report["sdc_messages"] if line.strip()]
    check.rule("constraints match", not unmatched, f"{len(unmatched)} messages while reading the SDC: {unmatched[:3]}")
    counted = None
    for line in report["check_setup"]:
        match = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", line)
        if match:
            counted = int(match.group(1))
    known = [line for line in report["check_setup"]
             if re.search(r"unconstrained endpoint", line) or line.startswith("  ")]
    if counted is None and report["check_setup"]:
        check.rule("unconstrained endpoints", False, f"unread check_setup lines: {report['check_setup'][:3]}")
    else:
        check.rule("unconstrained endpoints", not counted, f"{counted or 0} endpoints")
    stray = [line for line in report["check_setup"] if line not in known]
    check.rule("check_setup clean", not stray, f"{stray[:3]}")


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ROUTING:
        sys.exit(__doc__)
    level = sys.argv[1]
    floorplan = load(sys.argv[2])
    placed = load(sys.argv[3])
    check = Check()
    try:
        check_utilization(check, level, floorplan)
        check_macros_legal(check, placed)
        check_layers(check, level, placed)
        check_chains(check, level, placed)
        check_ci(check, placed)
        if level == "link_partition":
            check_partition_macros(check, placed)
            check_partition_pins(check, placed)
        else:
            keepout = check_top_macros(check, placed)
            if keepout:
                check_keepout_empty(check, placed, keepout)
            check_top_pins(check, placed, keepout)
    except (KeyError, IndexError, TypeError, ValueError, ZeroDivisionError) as error:
        check.rule("report readable", False, f"{type(error).__name__}: {error}")
    print(f"{check.passes} passed, {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
