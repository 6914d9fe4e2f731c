#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck marks a net as protected when a diode joins it on any layer,
# so a diode that only a higher metal reaches covers the lower metals too.
# These edits count each layer's area until a diode has joined the net at
# that layer, and check every net against the rule without a diode.
EDITS = [
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode at each layer", r"\{ var =>", '{ "d" => diode, var =>'),
    ("layer area until a diode joins", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    ("rule values from the kit", r"(?m)^ *script_dir = .*$", f"script_dir = '{KIT_DECKS}'"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

RATIO_TAGS = {}
for metal, tag in zip(METALS, METAL_SUMS):
    RATIO_TAGS[f"Ant.b_{metal}"] = tag
    RATIO_TAGS[f"Ant.e_{metal}"] = tag
for via, tag in zip(VIAS, VIA_SUMS):
    RATIO_TAGS[f"Ant.d_{via}"] = tag
    RATIO_TAGS[f"Ant.f_{via}"] = tag
CATEGORIES = set(RATIO_TAGS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}

# the accepted ratio stands for the metal rules' 200 only, and every other
# category is held to its own limit
MARGIN_RULE = 200.0

LAYERS_NEEDED = ["activ_drw", "gatpoly_drw", "metal1_drw"]


class CannotRun(Exception):
    pass


def strict_deck(source, target):
    if not source.is_file():
        raise CannotRun(f"missing file {source}")
    original = source.read_text()
    text = original
    for name, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CannotRun(f"edit '{name}' made {count} changes to {source}, expected 1")
    target.write_text(text)

    # read the deck back, since klayout runs the file and not this string
    written = target.read_text()
    changed = [line for line in difflib.unified_diff(original.splitlines(), written.splitlines(), lineterm="", n=0)
               if line.startswith("+") and not line.startswith("+++")]
    if len(changed) != len(EDITS):
        raise CannotRun(f"{target} differs from {source} in {len(changed)} lines, expected {len(EDITS)}")
    for expected in ["put('has_diode', 0)", '{ "d" => diode, var => eval(layer.to_s) }',
                     "area(d) > 0.16 ? 0 : area(#{var}) / area", f"script_dir = '{KIT_DECKS}'"]:
        if expected not in written:
            raise CannotRun(f"{target} lacks the edit {expected}")
    for line in changed:
        print(f"deck edit: {line[1:].strip()}")


def run_klayout(deck, layout, top, report, threads, timeout, log):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={layout}", "-rd", f"report={report}",
               "-rd", f"threads={threads}"]
    if top:
        command += ["-rd", f"topcell={top}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"time-out after {timeout} s: klayout (log {log})")
        except FileNotFoundError:
            raise CannotRun("tool not found: klayout")
    lines = Path(log).read_text(errors="replace").splitlines()
    if result.returncode != 0:
        errors = [line for line in lines if line.startswith("ERROR")] or lines[-3:]
        raise CannotRun(f"klayout exit {result.returncode} (log {log}): {errors[0][:200]}")

    # an empty layout or one from another kit gives a clean report
    counts = {}
    for line in lines:
        found = re.search(r": (\w+) has (\d+) polygons$", line)
        if found:
            counts[found.group(1)] = int(found.group(2))
    for layer in LAYERS_NEEDED:
        if layer not in counts:
            raise CannotRun(f"no polygon count for {layer} in {log}")
        if counts[layer] == 0:
            raise CannotRun(f"no {layer} polygons in {layout}")
    if not any("Executing rule Ant.i" in line for line in lines):
        raise CannotRun(f"the deck did not reach its last rule (log {log})")
    if not report.is_file():
        raise CannotRun(f"klayout wrote no report {report}")
    return counts


def category_limit(name, description):
    found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", description or "")
    if not found:
        if name in RATIO_TAGS:
            raise CannotRun(f"no limit in the description of {name}: {description}")
        return None
    return float(found.group(1))


def parse_item(item, categories):
    category = (item.findtext("category") or "").strip().strip("'")
    if category not in categories:
        raise CannotRun(f"item in unknown category {category!r}")
    cell = (item.findtext("cell") or "").strip()
    if not cell:
        raise CannotRun(f"item of {category} has no cell")
    multiplicity = int(item.findtext("multiplicity") or 1)
    shape = None
    tags = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if tagged:
            tags[tagged.group(1)] = float(tagged.group(2))
            continue
        geometry = re.fullmatch(r"(polygon|box|edge-pair|edge): \((.*)\)", text)
        if geometry and shape is None:
            points = re.findall(r"(-?[0-9.]+(?:e-?[0-9]+)?),(-?[0-9.]+(?:e-?[0-9]+)?)", geometry.group(2))
            if not points:
                raise CannotRun(f"unparsed shape in {category}: {text[:80]}")
            xs = [float(x) for x, _ in points]
            ys = [float(y) for _, y in points]
            shape = (min(xs), min(ys), max(xs), max(ys))
            continue
        raise CannotRun(f"unparsed value in {category}: {text[:80]}")
    if shape is None:
        raise CannotRun(f"item of {category} in {cell} has no shape")
    ratio = None
    if category in RATIO_TAGS:
        tag = RATIO_TAGS[category]
        if tag not in tags:
            raise CannotRun(f"item of {category} in {cell} has no value {tag}")
        ratio = tags[tag]
    return category, cell, shape, ratio, multiplicity


def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"unreadable report {report}: {error}")
    if root.tag != "report-database":
        raise CannotRun(f"{report} is not a report database")
    categories = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name")
        if category.find("categories/category") is not None:
            raise CannotRun(f"category {name} has subcategories")
        if name not in CATEGORIES:
            raise CannotRun(f"unknown category {name} in {report}")
        categories[name] = category_limit(name, category.findtext("description"))
    missing = sorted(CATEGORIES - set(categories))
    if missing:
        raise CannotRun(f"{report} lacks the categories {', '.join(missing)}")
    items = [parse_item(item, categories) for item in root.iterfind("items/item")]
    return categories, items, root.findtext("top-cell")


def check(arguments):
    layout = Path(arguments.layout).resolve()
    if not layout.is_file():
        raise CannotRun(f"missing file {layout}")
    work = Path(arguments.work or ROOT / "build" / "antenna" / layout.stem).resolve()
    work.mkdir(parents=True, exist_ok=True)

    started = time.monotonic()
    deck = work / "antenna_strict.drc"
    strict_deck(Path(arguments.deck), deck)

    report = work / "antenna_strict.lyrdb"
    report.unlink(missing_ok=True)
    counts = run_klayout(deck, layout, arguments.top, report, arguments.threads, arguments.timeout,
                         work / "klayout.log")
    run_time = time.monotonic() - started
    categories, items, top = read_report(report)
    print(f"layout: {layout}, top cell {top}, {counts['gatpoly_drw']} poly and {counts['metal1_drw']} Metal1 "
          f"polygons, klayout {run_time:.0f} s")

    failed = []
    accepted = []
    for category, cell, shape, ratio, multiplicity in sorted(items, key=lambda item: (item[0], item[1], item[2])):
        limit = categories[category]
        passes = ratio is not None and limit == MARGIN_RULE and ratio <= arguments.limit
        where = f"({shape[0]:.3f}, {shape[1]:.3f})-({shape[2]:.3f}, {shape[3]:.3f})"
        ratio_text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio given"
        limit_text = f", rule {limit:g}" if limit is not None else ""
        count_text = f", {multiplicity} times" if multiplicity > 1 else ""
        line = f"{category} {ratio_text}{limit_text}, cell {cell} at {where}{count_text}"
        if passes:
            accepted.append(line)
            print(f"accepted  {line}")
        else:
            failed.append((category, cell, shape))
            print(f"FAIL  {line}")

    gates = len({(cell, shape) for _, cell, shape in failed})
    print(f"antenna: {len(items)} items, {len(accepted)} accepted up to {arguments.limit:g} against the rule of "
          f"{MARGIN_RULE:g}, {len(failed)} violations")
    if failed:
        plural = "s" if gates > 1 else ""
        print(f"FAIL: {len(failed)} antenna violations on {gates} gate{plural}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS of one level")
    parser.add_argument("--top", help="top cell, if the GDS has more than one")
    parser.add_argument("--work")
    parser.add_argument("--limit", type=float, default=220.0,
                        help="ratio accepted against the metal rules' 200 under the strict reading")
    parser.add_argument("--timeout", type=float, default=5400.0, help="seconds")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--deck", default=str(KIT_DECKS / "antenna.drc"), help="the kit's antenna deck")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the check fails with TEXT in its report")
    arguments = parser.parse_args()

    report = []
    original = sys.stdout

    class Tee:
        def write(self, text):
            report.append(text)
            original.write(text)

        def flush(self):
            original.flush()

    sys.stdout = Tee()
    try:
        status = check(arguments)
    except CannotRun as error:
        print(f"FAIL  cannot run: {error}")
        status = 1
    sys.stdout = original
    if arguments.expect_fail is not None:
        caught = status != 0 and arguments.expect_fail in "".join(report)
        print(f"expected failure {'seen' if caught else 'NOT seen'}: {arguments.expect_fail}")
        return 0 if caught else 1
    return status


if __name__ == "__main__":
    sys.exit(main())
