#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from flat_timing import CORNERS, ROOT, finish, run_all

LEVELS = ("partition", "views", "flat")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--top", default=str(ROOT / "build/signoff/sesheke_laf"),
                        help="the top's sign-off output folder")
    parser.add_argument("--partition", default=str(ROOT / "build/signoff/link_partition"),
                        help="the partition's sign-off output folder")
    parser.add_argument("--views", default=str(ROOT / "build/link_partition/views"),
                        help="the partition's Liberty views, for the views level")
    parser.add_argument("--sdc", help="constraints in place of the level's own")
    parser.add_argument("--clocks", nargs="+", help="clocks at the top, default core_clk and hclk")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--work", help="default: build/sta/clock_LEVEL")
    parser.add_argument("--report", help="default: WORK/clock_report.rpt")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the check fails with TEXT in its report")
    args = parser.parse_args()

    work = Path(args.work).resolve() if args.work else ROOT / f"build/sta/clock_{args.level}"
    report = Path(args.report) if args.report else work / "clock_report.rpt"
    base = {"CLOCK_LEVEL": args.level, "FLAT_MODE": args.mode,
            "FLAT_PARTITION": str(Path(args.partition).resolve())}
    if args.level != "partition":
        base["FLAT_TOP"] = str(Path(args.top).resolve())
    if args.level == "views":
        base["FLAT_VIEWS"] = str(Path(args.views).resolve())
    if args.sdc:
        base["FLAT_SDC"] = str(Path(args.sdc).resolve())
    if args.clocks:
        base["CLOCK_NAMES"] = " ".join(args.clocks)
    sessions = [(corner, dict(base, FLAT_CORNER=corner)) for corner in args.corners]
    results = run_all(ROOT / "scripts/clock_report.tcl", sessions, work, args.jobs, args.timeout)

    clocks = [f"{'corner':16} {'clock':9} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}"]
    ports = [f"{'corner':16} {'clock':9} {'port regs':>9} {'macro':>5} {'mean':>7} {'low':>7} {'high':>7} "
             f"{'over':>4}  closest to its limit"]
    srams = []
    views = []
    faults = []
    for (corner, environment), (figures, session_faults) in zip(sessions, results):
        faults.extend(session_faults)
        name = CORNERS[corner]
        seen = set()
        for key, words in figures:
            seen.add(key)
            try:
                if key == "clock":
                    clock, count, low, mean, high, skew = words
                    clocks.append(f"{name:16} {clock:9} {count:>9} {low:>7} {mean:>7} {high:>7} {skew:>7}")
                elif key == "ports":
                    clock, count, macros, mean, low, high, pin, offset, limit, over = words
                    ports.append(f"{name:16} {clock:9} {count:>9} {macros:>5} {float(mean):7.4f} {low:>7} "
                                 f"{high:>7} {over:>4}  {pin} {offset} (limit {limit})")
                elif key == "sram":
                    pin, arrival, lead = words
                    srams.append(f"{name:16} {pin:40} {arrival:>7} {lead:>7}")
                elif key == "view_clock":
                    pin, arrival = words
                    views.append(f"{name:16} {pin:40} {arrival:>7}")
                elif key not in ("instances", "cells", "unannotated", "partially_annotated"):
                    faults.append(f"{corner}: unknown figure {key}")
            except ValueError:
                faults.append(f"{corner}: unparsed figure {key} {' '.join(words)}")
        if not session_faults and not {"clock", "ports"} <= seen:
            faults.append(f"{corner}: no clock or port register figures")

    lines = [f"clock report of the {args.level} level, {args.mode} mode",
             f"top: {base.get('FLAT_TOP', '-')}",
             f"partition: {base['FLAT_PARTITION']}",
             "",
             "Clock arrival at the registers (ns), midway between early and late, macros apart",
             ""] + clocks + [
             "",
             "Port registers about the registers' mean (ns), limit 0.3, or 0.5 where a macro is on the path",
             ""] + ports
    if srams:
        lines += ["", "SRAM clock pins (ns)", "",
                  f"{'corner':16} {'pin':40} {'arrival':>7} {'lead':>7}"] + srams
    if views:
        lines += ["", "Partition clock pins under timing views (ns)", "",
                  f"{'corner':16} {'pin':40} {'arrival':>7}"] + views
    return finish(lines, faults, report, args.expect_fail)


if __name__ == "__main__":
    sys.exit(main())
