#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from flat_timing import CORNERS, ROOT, finish, run_all

LEVELS = ("link_partition", "sesheke_laf", "flat")
KNOWN = ("instances", "cells", "unannotated", "partially_annotated", "clockless", "missed")


def table_row(row):
    slack, mode, corner, pin, kind, clock, edge, slew, limit = row
    return f"{mode:6} {corner:16} {clock:9} {edge:4} {slew:7.4f} {limit:>6} {slack:+8.4f}  {pin} ({kind})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--top", default=str(ROOT / "build/signoff/sesheke_laf"),
                        help="the top's sign-off output folder")
    parser.add_argument("--partition", default=str(ROOT / "build/signoff/link_partition"),
                        help="the partition's sign-off output folder")
    parser.add_argument("--views", default=str(ROOT / "build/link_partition/views"),
                        help="the partition's Liberty views, read at the sesheke_laf level")
    parser.add_argument("--sdc", help="constraints in place of the level's own")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--worst", type=int, default=20, help="pins listed from each session")
    parser.add_argument("--work", help="default: build/sta/clock_slew_LEVEL")
    parser.add_argument("--report", help="default: WORK/clock_slew.rpt")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the check fails with TEXT in its report")
    args = parser.parse_args()

    work = Path(args.work).resolve() if args.work else ROOT / f"build/sta/clock_slew_{args.level}"
    report = Path(args.report) if args.report else work / "clock_slew.rpt"
    base = {"CLOCK_LEVEL": args.level, "CLOCK_WORST": str(args.worst),
            "FLAT_PARTITION": str(Path(args.partition).resolve())}
    if args.level != "link_partition":
        base["FLAT_TOP"] = str(Path(args.top).resolve())
    if args.level == "sesheke_laf":
        base["FLAT_VIEWS"] = str(Path(args.views).resolve())
    if args.sdc:
        base["FLAT_SDC"] = str(Path(args.sdc).resolve())
    sessions = [(f"{mode}_{corner}", dict(base, FLAT_MODE=mode, FLAT_CORNER=corner))
                for mode in args.modes for corner in args.corners]
    results = run_all(ROOT / "scripts/clock_slew.tcl", sessions, work, args.jobs, args.timeout)

    summary = [f"{'mode':6} {'corner':16} {'clock':9} {'pins':>6} {'limit':>6} {'worst':>7} {'over':>5}  "
               f"{'no clock':>8} {'missed':>6}  worst pin"]
    pins = []
    macros = []
    faults = []
    for (name, environment), (figures, session_faults) in zip(sessions, results):
        faults.extend(session_faults)
        mode = environment["FLAT_MODE"]
        corner = CORNERS[environment["FLAT_CORNER"]]
        values = {}
        clocks = []
        try:
            for key, words in figures:
                if key == "clock":
                    clock, count, high, pin, limit, over = words
                    clocks.append((clock, int(count), float(high), pin, limit, int(over)))
                elif key in ("pin", "macro"):
                    pin, kind, clock, edge, slew, limit, slack = words
                    row = (float(slack), mode, corner, pin, kind, clock, edge, float(slew), limit)
                    (pins if key == "pin" else macros).append(row)
                elif key in KNOWN:
                    values[key] = words[0]
                else:
                    faults.append(f"{name}: unknown figure {key}")
        except ValueError as error:
            faults.append(f"{name}: unparsed figure ({error})")
        if not session_faults and not clocks:
            faults.append(f"{name}: no clock figures")
        for clock, count, high, pin, limit, over in clocks:
            summary.append(f"{mode:6} {corner:16} {clock:9} {count:>6} {limit:>6} {high:7.4f} {over:>5}  "
                           f"{values.get('clockless', '-'):>8} {values.get('missed', '-'):>6}  {pin}")

    heading = f"{'mode':6} {'corner':16} {'clock':9} {'edge':4} {'slew':>7} {'limit':>6} {'slack':>8}  pin (cell/pin)"
    pins.sort(key=lambda row: row[0])
    worst = [heading] + [table_row(row) for row in pins[:args.worst]]

    title = "sesheke_laf with link_partition flat" if args.level == "flat" else args.level
    lines = [f"clock-path slew of {title}",
             f"top: {base.get('FLAT_TOP', '-')}",
             f"partition: {base['FLAT_PARTITION']}",
             f"views: {base.get('FLAT_VIEWS', '-')}",
             "",
             "Slew at the clock network pins against the clock-path max transition of the constraints (ns)",
             ""] + summary + [
             "",
             f"Pins closest to their limit, {args.worst} of all sessions",
             ""] + worst
    if macros:
        lines += ["", "Macro clock pins", "", heading] + [table_row(row) for row in macros]
    return finish(lines, faults, report, args.expect_fail)


if __name__ == "__main__":
    sys.exit(main())
