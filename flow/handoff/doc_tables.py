#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

LEVELS = ("link_partition", "sesheke_laf")
CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
MODEL_CORNERS = {"slow": "slow", "typical": "typ", "fast": "fast"}
CLOCKS = {"link_partition": ("core_clk",), "sesheke_laf": ("core_clk", "hclk")}
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
RAILS = ("VDD", "VSS")
SUPPLY = 1.2
# sheet resistance that sign-off's grid analysis takes for TopMetal2
TOP_METAL2_OHMS = 0.0145

# the top's pins in the rows of the antenna table
TOP_ANTENNA_ROWS = (
    ("``phy_sample``", ("phy_sample",)),
    ("``bx_strobe``", ("bx_strobe",)),
    ("``cal_start``", ("cal_start",)),
    ("``core_clk``", ("core_clk",)),
    ("``core_rst_n``", ("core_rst_n",)),
    ("``hclk``", ("hclk",)),
    ("``hresetn``, ``hsel``, ``hready``, ``hwrite``, ``hsize``, ``hwdata``, ``htrans[1]``, ``scan_en``",
     ("hresetn", "hsel", "hready", "hwrite", "hsize", "hwdata", "htrans[1]", "scan_en")),
    ("``haddr[11:0]``", tuple(f"haddr[{bit}]" for bit in range(12))),
    ("``haddr[31:12]``, ``htrans[0]``", tuple(f"haddr[{bit}]" for bit in range(12, 32)) + ("htrans[0]",)),
    ("``test_mode``", ("test_mode",)),
    ("``scan_in``", ("scan_in",)),
    ("``map_bits``, ``map_status``, ``cal_trigger``, ``hrdata``, ``hreadyout``, ``hresp``",
     ("map_bits", "map_status", "cal_trigger", "hrdata", "hreadyout", "hresp")),
    ("``map_strobe``", ("map_strobe",)),
    ("``scan_out``", ("scan_out",)),
)


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# The clock report's sections, each a heading, a column line and rows up to a
# blank line. A report that stops early has no verdict line and is refused.
def read_clock_report(path, level):
    if not path.is_file():
        raise InputError(f"{path}: missing, run the clock report first")
    lines = path.read_text().splitlines()
    expected = "partition" if level == "link_partition" else "views"
    if not lines or lines[0] != f"clock report of the {expected} level, func mode":
        raise InputError(f"{path}: not a clock report of the {expected} level in the func mode")
    verdict = [line for line in lines if line.startswith("clock_report: ")]
    if verdict != ["clock_report: PASS"]:
        raise InputError(f"{path}: no passing verdict line, the report is cut short or failed")

    headings = {"Clock arrival at the registers": "registers", "Port registers about": "ports",
                "SRAM clock pins": "sram", "Partition clock pins under timing views": "pins"}
    sections = {}
    section = None
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        names = [name for heading, name in headings.items() if line.startswith(heading)]
        if names:
            section = names[0]
            sections[section] = []
            continue
        if not line.strip():
            if section is not None and sections[section]:
                section = None
            continue
        if section is None or line.startswith("corner "):
            continue
        words = line.split()
        if words[0] not in CORNERS:
            raise InputError(f"{where}: unknown corner '{words[0]}'")
        corner = CORNERS[words[0]]
        if section == "registers":
            if len(words) != 7:
                raise InputError(f"{where}: expected corner, clock, count, min, mean, max and skew")
            sections[section].append((corner, words[1], int(number(words[2], where)),
                                      *(number(word, where) for word in words[3:7])))
        elif section == "ports":
            if len(words) < 8:
                raise InputError(f"{where}: expected corner, clock, count, macros, mean, low, high and over")
            sections[section].append((corner, words[1], number(words[4], where),
                                      number(words[5], where), number(words[6], where)))
        elif section == "sram":
            if len(words) != 4:
                raise InputError(f"{where}: expected corner, pin, arrival and lead")
            sections[section].append((corner, words[1], number(words[2], where), number(words[3], where)))
        elif section == "pins":
            if len(words) != 3:
                raise InputError(f"{where}: expected corner, pin and arrival")
            sections[section].append((corner, words[1], number(words[2], where)))

    report = {"registers": {}, "ports": {}, "sram": {}, "pins": {}}
    for corner, clock, count, low, mean, high, skew in sections.get("registers", []):
        report["registers"][corner, clock] = (count, low, mean, high, skew)
    for corner, clock, mean, low, high in sections.get("ports", []):
        report["ports"][corner, clock] = (mean, low, high)
    for corner, pin, arrival, lead in sections.get("sram", []):
        report["sram"].setdefault(corner, []).append((pin, arrival, lead))
    for corner, pin, arrival in sections.get("pins", []):
        report["pins"].setdefault(corner, {})[pin.split("/")[0]] = arrival

    for corner in CORNERS.values():
        for clock in CLOCKS[level]:
            for key in ("registers", "ports"):
                if (corner, clock) not in report[key]:
                    raise InputError(f"{path}: no {key} row for {clock} at the {corner} corner")
        if level == "link_partition" and len(report["sram"].get(corner, [])) != 4:
            raise InputError(f"{path}: expected four SRAM clock pins at the {corner} corner")
        if level == "sesheke_laf" and sorted(report["pins"].get(corner, {})) != list(PARTITIONS):
            raise InputError(f"{path}: expected the clock pins of {', '.join(PARTITIONS)} at the {corner} corner")
    return report


# the clock pin of a timing model: capacitance and the rising clock-tree paths
def read_model(path, clock):
    if not path.is_file():
        raise InputError(f"{path}: missing, run make handoff first")
    text = path.read_text()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)", text):
        raise InputError(f"{path}: capacitance is not in pF")
    if not re.search(r'time_unit\s*:\s*"1ns"', text):
        raise InputError(f"{path}: time is not in ns")
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise InputError(f"{path}: no pin {clock}")
    depth = 0
    end = None
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index
                break
    if end is None:
        raise InputError(f"{path}: pin {clock} is not closed")
    pin = text[start:end]
    capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", pin, re.M)
    if not capacitance:
        raise InputError(f"{path}: no capacitance on pin {clock}")
    paths = {}
    for kind in ("min", "max"):
        found = re.search(kind + r'_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"', pin)
        if not found:
            raise InputError(f"{path}: no rising {kind}_clock_tree_path on pin {clock}")
        paths[kind] = number(found.group(1), f"{path}: {kind}_clock_tree_path of {clock}")
    return paths["min"], paths["max"], 1000.0 * number(capacitance.group(1), f"{path}: capacitance of {clock}")


# Sign-off records a hash of every file that it read. The clock report reads
# sign-off's netlist and extraction, so they must be of the layout in build/.
def check_layout(root, level):
    report = root / "build/signoff" / level / "report.json"
    if not report.is_file():
        raise InputError(f"{report}: missing, run make signoff-{level} first")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError):
        raise InputError(f"{report}: no list of inputs") from None
    layout = f"build/{level}/final.odb"
    checked = [name for name in inputs if name == layout or re.fullmatch(r"build/link_partition/views/.*\.lib", name)]
    if layout not in checked:
        raise InputError(f"{report}: sign-off did not read {layout}")
    for name in checked:
        path = root / name
        if not path.is_file():
            raise InputError(f"{path}: missing")
        if hashlib.sha256(path.read_bytes()).hexdigest() != inputs[name]:
            raise InputError(f"{path} differs from the file that sign-off read ({report}), run make signoff-{level} again")


def read_json(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        raise InputError(f"{path}: not JSON ({error})") from None


def figure(figures, name, path):
    if not isinstance(figures.get(name), (int, float)):
        raise InputError(f"{path}: no figure {name}")
    return float(figures[name])


# sign-off's figures of a level, with its IR drop limit
def read_signoff(root, level):
    path = root / "build/signoff" / level / "report.json"
    figures = read_json(path).get("figures", {})
    names = ("power_mw", "clock_power_mw", "macro_power_mw", "leakage_power_mw", "workload_ns")
    result = {name: figure(figures, name, path) for name in names}
    limits = root / "signoff" / f"{level}.limits.toml"
    if not limits.is_file():
        raise InputError(f"{limits}: missing")
    try:
        result["ir_limit"] = float(tomllib.loads(limits.read_text())["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError):
        raise InputError(f"{limits}: no ir_drop_pct") from None
    return result


# Worst drop of a rail from sign-off's grid analysis, and a cell at the worst
# node. Fillers, taps and antenna diodes share that node with the cells that
# draw the current, so the first other cell there is named.
def read_ir(root, level, rail):
    log = root / "build/signoff" / level / "ir" / f"{rail}.log"
    if not log.is_file():
        raise InputError(f"{log}: missing")
    found = re.search(r"^Worstcase IR drop:\s*([0-9.eE+-]+)\s*V", log.read_text(), re.M)
    if not found:
        raise InputError(f"{log}: no worst-case IR drop")
    drop = number(found.group(1), str(log))
    voltages = root / "build/signoff" / level / "ir" / f"{rail}.voltage.csv"
    if not voltages.is_file():
        raise InputError(f"{voltages}: missing")
    with open(voltages, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or not {"Instance", "Voltage"} <= set(rows[0]):
        raise InputError(f"{voltages}: no instance and voltage columns")
    values = [(number(row["Voltage"], str(voltages)), row["Instance"]) for row in rows]
    worst = min(value for value, name in values) if rail == "VDD" else max(value for value, name in values)
    cells = [name for value, name in values if value == worst]
    named = [name for name in cells if not re.match(r"(FILLER|TAP|ANTENNA|PHY)_", name)] or cells
    return drop, named[0].replace("\\", "")


# the top's wide TopMetal2 supply straps, from the abstract
def read_straps(path, net):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    found = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", path.read_text(), re.M | re.S)
    if not found:
        raise InputError(f"{path}: no pin {net}")
    straps = {}
    layer = None
    for line in found.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "TopMetal2":
            x0, y0, x1, y1 = (number(word, str(path)) for word in words[1:5])
            if y1 - y0 >= 5.0 - 1e-6:
                straps[y0] = max(straps.get(y0, (0.0, 0.0)), (x1 - x0, y1 - y0))
    if not straps:
        raise InputError(f"{path}: no 5 um TopMetal2 strap on {net}")
    return straps


def read_chains(root, level):
    path = root / "build" / level / "reports" / "placed.json"
    chains = read_json(path).get("chains")
    if not isinstance(chains, list) or not chains:
        raise InputError(f"{path}: no chains")
    result = {}
    for chain in chains:
        try:
            index = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
            result[index] = (int(chain["length"]), tuple(chain["clocks"]), str(chain["last"]))
        except (AttributeError, KeyError, TypeError, ValueError):
            raise InputError(f"{path}: unparsed chain {chain}") from None
    return result


# pin, direction, gate, diffusion and metal area, as the abstract's antenna values
def read_antenna(root, level):
    path = root / "build/handoff" / level / "antenna.txt"
    if not path.is_file():
        raise InputError(f"{path}: missing, run make handoff first")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["pin", "direction", "pin_layers", "top_inside_layer",
                                         "gate_um2", "diffusion_um2", "metal_um2"]:
        raise InputError(f"{path}: not an antenna table")
    pins = {}
    for line_number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 7:
            raise InputError(f"{path}:{line_number}: expected seven columns")
        where = f"{path}:{line_number}"
        pins[words[0]] = (words[1], number(words[4], where), number(words[5], where), number(words[6], where))
    return pins


# A simple table. A cell longer than its column's wrap width goes on to the
# next lines, the first column's text on a line of its own, as elsewhere in
# the documents.
def table(columns, rows, wrap=None):
    wrap = wrap or {}
    lines = []
    for row in rows:
        parts = [textwrap.wrap(str(cell), wrap[index], break_on_hyphens=False) if index in wrap else [str(cell)]
                 for index, cell in enumerate(row)]
        depth = max(len(part) for part in parts)
        lines += [[part[line] if line < len(part) else "" for part in parts] for line in range(depth)]
    widths = [max(len(cell) for cell in column) for column in zip(columns, *lines)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(columns), rule] + [line(cells) for cells in lines] + [rule]


def span(values):
    return f"{min(values):.2f} to {max(values):.2f} ns"


def integration_text(reports, models, run, source):
    lines = [source, ""]
    rows = []
    for level in LEVELS:
        for clock in CLOCKS[level]:
            for corner in CORNERS.values():
                count, low, mean, high, skew = reports[level]["registers"][corner, clock]
                rows.append((level, clock, corner, f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", run))
    lines += table(("level", "clock", "corner", "min (ns)", "mean (ns)", "max (ns)", "run"), rows) + [""]

    top = reports["sesheke_laf"]["registers"]
    lead = {clock: [top[corner, clock][2] for corner in CORNERS.values()] for clock in CLOCKS["sesheke_laf"]}
    core, hclk = lead["core_clk"], lead["hclk"]
    lines += paragraph(f"The chip's tree must therefore reach ``core_clk`` at the block's pin {core[0]:.2f} ns "
                       f"(slow), {core[1]:.2f} ns (typical) or {core[2]:.2f} ns (fast) before it reaches the "
                       "PHYs' sample registers and the trigger logic's map registers, and ``hclk`` "
                       f"{hclk[0]:.2f}, {hclk[1]:.2f} or {hclk[2]:.2f} ns before the fabric's registers. "
                       f"The block's core clock latency changes by {core[0] - core[2]:.2f} ns from the slow "
                       "to the fast corner.")

    pins = reports["sesheke_laf"]["pins"]
    lines += paragraph("The top's tree reaches the partitions' ``core_clk`` pins "
                       f"{span(pins['slow'].values())} after its own pin at the slow corner, "
                       f"{span(pins['typical'].values())} at the typical and {span(pins['fast'].values())} "
                       "at the fast corner, and balances them against the partition's model.")

    lines += paragraph("The timing models give the insertion delay at each clock pin as its minimum and "
                       "maximum clock-tree paths (rising edge), with the pin's capacitance.")
    rows = []
    for level in LEVELS:
        for clock in CLOCKS[level]:
            for corner in CORNERS.values():
                low, high, capacitance = models[level][corner, clock]
                rows.append((level, clock, corner, f"{low:.3f}", f"{high:.3f}", f"{capacitance:.1f}", run))
    lines += table(("model", "clock", "corner", "min path (ns)", "max path (ns)", "pin (fF)", "run"), rows)
    return lines + model_sinks(reports, models)


# The models give the path to the earliest and to the latest clock sink, and
# a sink may be a macro's pin. Each path is matched to the kind of sink whose
# arrivals in the clock report lie nearest to it.
def model_sinks(reports, models):
    names = {"registers": "a register", "sram": "an SRAM clock pin", "pins": "a partition's clock pin"}
    lines = []
    for level in LEVELS:
        ends = {"min": {}, "max": {}}
        for corner in CORNERS.values():
            report = reports[level]
            count, low, mean, high, skew = report["registers"][corner, "core_clk"]
            sinks = {"registers": (low, high)}
            if report["sram"]:
                arrivals = [arrival for pin, arrival, lead in report["sram"][corner]]
                sinks["sram"] = (min(arrivals), max(arrivals))
            if report["pins"]:
                arrivals = list(report["pins"][corner].values())
                sinks["pins"] = (min(arrivals), max(arrivals))
            shortest, longest, capacitance = models[level][corner, "core_clk"]
            for side, value in (("min", shortest), ("max", longest)):
                distance = lambda kind: max(sinks[kind][0] - value, value - sinks[kind][1], 0.0)
                ends[side].setdefault(min(sinks, key=distance), []).append((corner, value))
        owner = "partition's" if level == "link_partition" else "top's"
        for kind, corners in ends["min"].items():
            text = f"At {where(corners)} the shortest ``core_clk`` path of the {owner} models ends at {names[kind]}"
            if kind == "pins":
                text += ", which it reaches without the partition's own tree"
            lines += [""] + paragraph(text + ".")[:-1]
        for kind, corners in ends["max"].items():
            if kind == "registers":
                continue
            values = ", ".join(f"{value:.3f} ns" for corner, value in corners)
            text = (f"At {where(corners)} the longest ``core_clk`` path of the {owner} model ({values}) "
                    f"ends at {names[kind]}, not at a register.")
            if kind == "pins":
                text += (" The timer chose that sink by adding the partition model's own insertion delay, "
                         "but the path stops at the pin.")
            text += " Such a figure must not be used to balance the chip's tree."
            lines += [""] + paragraph(text)[:-1]
    return lines


def where(corners):
    if len(corners) == len(CORNERS):
        return "every corner"
    names = [corner for corner, value in corners]
    return "the " + " and ".join(names) + (" corners" if len(names) > 1 else " corner")


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def ir_text(signoff, drops, run):
    rows = []
    for level in LEVELS:
        for rail in RAILS:
            drop, cell = drops[level, rail]
            rows.append((level, rail, f"{1000 * drop:.3f} mV", f"{100 * drop / SUPPLY:.3f}%",
                         f"{signoff[level]['ir_limit']:.1f}%", f"``{cell}``", run))
    limit = sum(signoff[level]["ir_limit"] for level in LEVELS)
    for rail in RAILS:
        drop = sum(drops[level, rail][0] for level in LEVELS)
        rows.append(("both levels", rail, f"{1000 * drop:.3f} mV", f"{100 * drop / SUPPLY:.3f}%",
                     f"{limit:.1f}%", "", run))
    return table(("level", "rail", "drop", "share", "limit", "worst instance", "run"), rows)


# The drop along a TopMetal2 strap fed at both ends, for a uniform load.
def strap_text(root, signoff, drops, layouts):
    straps = read_straps(root / "build/handoff/sesheke_laf/sesheke_laf.lef", "VDD")
    length, width = max(straps.values())
    current = signoff["sesheke_laf"]["power_mw"] / SUPPLY
    each = current / len(straps)
    ohms = TOP_METAL2_OHMS * length / width
    strap_drop = each * ohms / 8
    top_share = 100 * drops["sesheke_laf", "VDD"][0] / SUPPLY
    total = 100 * strap_drop / 1000 / SUPPLY + top_share
    within = "stays within" if total <= signoff["sesheke_laf"]["ir_limit"] else "exceeds"
    return paragraph(f"At the workload of {layouts} ({current:.0f} mA, "
                       f"{signoff['sesheke_laf']['power_mw']:.1f} mW at {SUPPLY} V) shared by "
                       f"{len(straps)} VDD straps, a strap carries about {each:.1f} mA. At "
                       f"{1000 * TOP_METAL2_OHMS:.1f} mohm per square, the value that sign-off's grid "
                       f"analysis takes for TopMetal2, a {length:.2f} um strap of {width:.2f} um has "
                       f"{ohms:.1f} ohm, and fed at both ends it drops I R / 8, about {strap_drop:.0f} mV "
                       f"({100 * strap_drop / 1000 / SUPPLY:.2f}%). With the top's own {top_share:.2f}% "
                       f"that {within} the top's {signoff['sesheke_laf']['ir_limit']:g}% share.")


def power_text(signoff, run):
    partition = signoff["link_partition"]
    top = signoff["sesheke_laf"]
    own = top["power_mw"] - top["macro_power_mw"]
    rows = [("link_partition", f"{partition['power_mw']:.1f} mW",
             f"clock {partition['clock_power_mw']:.1f} and SRAMs {partition['macro_power_mw']:.1f} mW, "
             f"with {partition['leakage_power_mw']:.3f} mW of leakage", run),
            ("sesheke_laf", f"{top['power_mw']:.1f} mW",
             f"four partitions {top['macro_power_mw']:.1f} mW and the top's own cells {own:.1f} mW "
             f"(clock {top['clock_power_mw']:.1f} mW)", run)]
    lines = paragraph(f"The workload lasts {partition['workload_ns'] / 1000:.1f} us.")
    return lines + table(("level", "power", "of which", "run"), rows, {2: 48})


def scan_text(chains, run):
    partition = chains["link_partition"]
    top = chains["sesheke_laf"]
    through = sorted(index for index, (length, clocks, last) in top.items() if length == 0)
    own = sorted(index for index, (length, clocks, last) in top.items() if length > 0)
    if through != list(range(len(through))) or len(through) != 4 * len(partition):
        raise InputError(f"the top's chains 0 to {4 * len(partition) - 1} must pass to the partitions, "
                         f"found {through}")
    lengths = sorted({length for length, clocks, last in partition.values()})
    count = " or ".join(f"{length:,}" for length in lengths) + (" each" if len(lengths) == 1 else "")
    rows = [(f"0 to {len(through) - 1}", f"partition p = k div {len(partition)}, its chain k mod "
             f"{len(partition)}", "core_clk", count, run)]
    by_clock = collections.defaultdict(list)
    for index in own:
        length, clocks, last = top[index]
        if len(clocks) != 1:
            raise InputError(f"chain {index} of the top has the clocks {clocks}, not one")
        by_clock[clocks[0]].append(index)
    for clock, indices in sorted(by_clock.items(), key=lambda item: item[1][0]):
        name = str(indices[0]) if len(indices) == 1 else f"{indices[0]} to {indices[-1]}"
        rows.append((name, f"the top's {clock} registers", clock,
                     ", ".join(f"{top[index][0]:,}" for index in indices), run))
    longest = max([length for length, clocks, last in partition.values()] + [top[index][0] for index in own])
    lines = table(("chains", "contents", "clock", "length", "run"), rows) + [""]
    lines += paragraph(f"The longest chain sets the shift length at {longest:,} cycles.")

    # the SRAM read capture registers take the macro's output in every cycle
    ends = [index for index in through
            if re.search(r"u_store\d+/read_word", partition[index % len(partition)][2].replace("\\", ""))]
    ends += [index for index in own if re.search(r"u_store\d+/read_word", top[index][2].replace("\\", ""))]
    if ends:
        names = ", ".join(str(index) for index in ends[:-1]) + (" and " if len(ends) > 1 else "") + str(ends[-1])
        lines += paragraph(f"{'Chains' if len(ends) > 1 else 'Chain'} {names} end on an SRAM read capture "
                           "register, so outside the shift mode their ``scan_out`` is unknown after reset "
                           "until the stores have been written.")
    return lines[:-1]


def summary(values, pins, zero="0"):
    counts = collections.Counter(values)
    if len(counts) == 1:
        value = next(iter(counts))
        return zero if value == 0 else f"{value:g}"
    common, _ = counts.most_common(1)[0]
    others = sorted(set(counts) - {common})
    if common == 0 and len(others) == 1:
        named = [pin for pin, value in zip(pins, values) if value == others[0]]
        bases = {re.sub(r"\[\d+\]", "", pin) for pin in named}
        if len(bases) == 1 and len(named) > 1:
            base = bases.pop()
            bits = sorted(int(re.search(r"\[(\d+)\]", pin).group(1)) for pin in named)
            which = (f"{len(named)} chains" if base in ("scan_in", "scan_out")
                     else "bits " + ", ".join(str(bit) for bit in bits))
        else:
            which = ", ".join(f"``{pin}``" for pin in named)
        return f"0, or {others[0]:g} on {which}"
    return f"{min(values):g} to {max(values):g}"


def metal(value):
    return f"{value:.1f}" if value < 10 else f"{value:.0f}"


def antenna_text(antenna, layouts):
    top = antenna["sesheke_laf"]
    base = lambda pin: re.sub(r"\[\d+\]", "", pin)
    rows = []
    placed = set()
    for label, names in TOP_ANTENNA_ROWS:
        pins = sorted((pin for pin in top if pin in names or base(pin) in names), key=natural)
        pins = [pin for pin in pins if pin not in placed]
        if not pins:
            raise InputError(f"the top's antenna table has no pin of {label}")
        placed.update(pins)
        gates = [top[pin][1] for pin in pins]
        diffusions = [top[pin][2] for pin in pins]
        diffusion = summary(diffusions, pins)
        if len(pins) == 1 and diffusions[0] > 0 and top[pins[0]][0] == "INPUT":
            diffusion += " (diode)"
        rows.append((label, summary(gates, pins), diffusion, metal(max(top[pin][3] for pin in pins))))
    missing = sorted(set(top) - placed, key=natural)
    if missing:
        raise InputError(f"the top's antenna table has no row for {', '.join(missing[:5])}")
    lines = paragraph(f"The figures below are read from the abstracts of {layouts}.")
    lines += table(("top-level pins", "gate area (um2)", "diffusion (um2)", "metal inside, largest (um2)"),
                   rows, {0: 46, 2: 30}) + [""]

    partition = antenna["link_partition"]
    groups = collections.defaultdict(list)
    for pin in sorted(partition, key=natural):
        groups[partition[pin][0], base(pin)].append(pin)
    rows = []
    for (direction, name), pins in sorted(groups.items(), key=lambda item: (item[0][0] != "INPUT", item[0][1])):
        rows.append((f"``{name}``", direction.lower(), summary([partition[pin][1] for pin in pins], pins),
                     summary([partition[pin][2] for pin in pins], pins),
                     metal(max(partition[pin][3] for pin in pins))))
    lines += paragraph("The partition's abstract gives its own pins these values:")
    return lines + table(("partition pins", "direction", "gate area (um2)", "diffusion (um2)",
                          "metal inside, largest (um2)"), rows)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def marked(name, lines):
    while lines and not lines[-1]:
        lines = lines[:-1]
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def plan_text(reports, source):
    partition = reports["link_partition"]
    top = reports["sesheke_laf"]
    corners = list(CORNERS.values())
    row = lambda name, values: (name, *values)
    offsets = lambda corner: [arrival + partition["registers"][corner, "core_clk"][2]
                              - top["registers"][corner, "core_clk"][2] for arrival in top["pins"][corner].values()]
    rows = [
        row("partition, register arrival from its pin, mean",
            [f"{partition['registers'][c, 'core_clk'][2]:.2f} ns" for c in corners]),
        row("partition, spread of the register arrivals",
            [f"{partition['registers'][c, 'core_clk'][4]:.2f} ns" for c in corners]),
        row("partition, SRAM clock ahead of the registers",
            [f"{min(lead for pin, arrival, lead in partition['sram'][c]):.2f} ns" for c in corners]),
        row("top, partitions' clock pins", [span(top["pins"][c].values()) for c in corners]),
        row("top, ``core_clk`` register arrival, mean",
            [f"{top['registers'][c, 'core_clk'][2]:.2f} ns" for c in corners]),
        row("top, partitions' registers against that mean",
            [f"{min(offsets(c)):+.2f} to {max(offsets(c)):+.2f} ns" for c in corners]),
        row("top, spread of the register arrivals",
            [f"{top['registers'][c, 'core_clk'][4]:.2f} ns" for c in corners]),
        row("top, port registers about the mean",
            [f"{top['ports'][c, 'core_clk'][1]:+.2f} to {top['ports'][c, 'core_clk'][2]:+.2f} ns" for c in corners]),
        row("top, ``hclk`` register arrival, mean",
            [f"{top['registers'][c, 'hclk'][2]:.2f} ns" for c in corners]),
    ]
    note = paragraph("A partition's registers are taken as clocked at its pin's arrival plus the "
                     "partition's own mean from its pin. That mean also counts the constraints' input "
                     "driver, so the figure reads somewhat late.")
    return [source, ""] + table(("tree figure", "slow", "typical", "fast"), rows) + [""] + note[:-1]


def header(run):
    named = f"run {run}" if run else "the layouts in build/, with no run named"
    text = (f"Written by flow/handoff/doc_tables.py from {named}, in build/handoff/doc by make "
            "handoff-tables and copied to doc/ by make handoff-doc HANDOFF_RUN=N. Edit the generator, "
            "not this file.")
    return [".. " + line for line in textwrap.wrap(text, 75)] + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent.parent),
                        help="the checkout whose build/ holds the layouts")
    parser.add_argument("--partition-report", help="default: build/handoff/doc/link_partition/clock_report.rpt")
    parser.add_argument("--top-report", help="default: build/handoff/doc/sesheke_laf/clock_report.rpt")
    parser.add_argument("--run", help="the run that built the layouts, named in the tables")
    parser.add_argument("--integration", required=True, help="fragment for the integration notes")
    parser.add_argument("--plan", required=True, help="fragment for the implementation plan")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    run = args.run or "-"
    if args.run is not None and not re.fullmatch(r"[1-9][0-9]*", args.run):
        print(f"doc tables: the run must be a run number, not '{args.run}'", file=sys.stderr)
        return 1
    report_paths = {
        "link_partition": Path(args.partition_report or root / "build/handoff/doc/link_partition/clock_report.rpt"),
        "sesheke_laf": Path(args.top_report or root / "build/handoff/doc/sesheke_laf/clock_report.rpt"),
    }
    try:
        for level in LEVELS:
            check_layout(root, level)
        reports = {level: read_clock_report(report_paths[level], level) for level in LEVELS}
        models = {}
        for level in LEVELS:
            models[level] = {}
            for corner in CORNERS.values():
                path = root / "build/handoff" / level / f"{level}_{MODEL_CORNERS[corner]}.lib"
                for clock in CLOCKS[level]:
                    models[level][corner, clock] = read_model(path, clock)
        signoff = {level: read_signoff(root, level) for level in LEVELS}
        drops = {(level, rail): read_ir(root, level, rail) for level in LEVELS for rail in RAILS}
        chains = {level: read_chains(root, level) for level in LEVELS}
        antenna = {level: read_antenna(root, level) for level in LEVELS}

        layouts = f"the routed layouts of run {args.run}" if args.run else "the routed layouts in this build"
        source = "\n".join(paragraph(f"The figures below were read from {layouts} by the project's clock "
                                      "report with sign-off's extraction, and from the timing models that "
                                      "``make handoff`` writes.")[:-1])
        plan_source = "\n".join(paragraph(f"The figures below were read from {layouts} by the project's "
                                           "clock report with sign-off's extraction. Arrivals are midway "
                                           "between the early and the late arrival, with the constraints' "
                                           "5% derates.")[:-1])
        workload = f"run {args.run}" if args.run else "this build"
        integration = (marked("clocks", integration_text(reports, models, run, source))
                       + marked("ir", ir_text(signoff, drops, run))
                       + marked("straps", strap_text(root, signoff, drops, workload))
                       + marked("power", power_text(signoff, run))
                       + marked("scan", scan_text(chains, run))
                       + marked("antenna", antenna_text(antenna, workload)))
        plan = plan_text(reports, plan_source)
    except InputError as error:
        print(f"doc tables: {error}", file=sys.stderr)
        return 1

    for path, lines in ((args.integration, integration), (args.plan, plan)):
        path = Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.with_suffix(".new").write_text("\n".join(header(args.run) + lines).rstrip("\n") + "\n")
        path.with_suffix(".new").replace(path)
        print(f"doc tables: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
