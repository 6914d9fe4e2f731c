#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import textwrap
from pathlib import Path

LEVELS = ("link_partition", "sesheke_laf")
CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
MODEL_CORNERS = {"slow": "slow", "typical": "typ", "fast": "fast"}
CLOCKS = {"link_partition": ("core_clk",), "sesheke_laf": ("core_clk", "hclk")}
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")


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


def table(columns, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(columns), rule] + [line(row) for row in rows] + [rule]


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
    text = (f"Written by flow/handoff/clock_tables.py from {named}, in build/handoff/clocks by make "
            "handoff-clocks and copied to doc/ by make handoff-doc HANDOFF_RUN=N. Edit the generator, "
            "not this file.")
    return [".. " + line for line in textwrap.wrap(text, 75)] + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent.parent),
                        help="the checkout whose build/ holds the layouts")
    parser.add_argument("--partition-report", help="default: build/handoff/clocks/link_partition/clock_report.rpt")
    parser.add_argument("--top-report", help="default: build/handoff/clocks/sesheke_laf/clock_report.rpt")
    parser.add_argument("--run", help="the run that built the layouts, named in the tables")
    parser.add_argument("--integration", required=True, help="fragment for the integration notes")
    parser.add_argument("--plan", required=True, help="fragment for the implementation plan")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    run = args.run or "-"
    if args.run is not None and not re.fullmatch(r"[1-9][0-9]*", args.run):
        print(f"clock tables: the run must be a run number, not '{args.run}'", file=sys.stderr)
        return 1
    report_paths = {
        "link_partition": Path(args.partition_report or root / "build/handoff/clocks/link_partition/clock_report.rpt"),
        "sesheke_laf": Path(args.top_report or root / "build/handoff/clocks/sesheke_laf/clock_report.rpt"),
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
    except InputError as error:
        print(f"clock tables: {error}", file=sys.stderr)
        return 1

    layouts = f"the routed layouts of run {args.run}" if args.run else "the routed layouts in this build"
    source = "\n".join(paragraph(f"The figures below were read from {layouts} by the project's clock "
                                  "report with sign-off's extraction, and from the timing models that "
                                  "``make handoff`` writes.")[:-1])
    plan_source = "\n".join(paragraph(f"The figures below were read from {layouts} by the project's clock "
                                       "report with sign-off's extraction. Arrivals are midway between the "
                                       "early and the late arrival, with the constraints' 5% derates.")[:-1])
    for path, lines in ((args.integration, integration_text(reports, models, run, source)),
                        (args.plan, plan_text(reports, plan_source))):
        path = Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.with_suffix(".new").write_text("\n".join(header(args.run) + lines) + "\n")
        path.with_suffix(".new").replace(path)
        print(f"clock tables: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
