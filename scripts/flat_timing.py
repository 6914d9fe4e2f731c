#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TIMING_FIGURES = ["instances", "cells", "unannotated", "partially_annotated",
                  "setup_wns", "setup_tns", "setup_failing",
                  "hold_wns", "hold_tns", "hold_failing", "endpoints"]


def run_session(script, name, environment, work, timeout):
    result = work / f"{name}.result"
    log = work / f"{name}.log"
    result.unlink(missing_ok=True)
    # settings left in the caller's environment must not reach the session
    env = {key: value for key, value in os.environ.items() if not key.startswith(("FLAT_", "CLOCK_"))}
    env.update(environment, FLAT_RESULT=str(result))
    try:
        with open(log, "w") as out:
            status = subprocess.run(["sta", "-no_splash", "-exit", str(script)], env=env,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        return [], ["sta is not on PATH"]
    except subprocess.TimeoutExpired:
        return [], [f"{name}: no result within {timeout} s, see {log}"]

    figures = []
    faults = []
    ended = False
    if result.exists():
        for line in result.read_text().splitlines():
            words = line.split()
            if words == ["end"]:
                ended = True
            elif len(words) >= 2 and words[0] == "fault":
                faults.append(f"{name}: {line[6:]}")
            elif len(words) >= 2:
                figures.append((words[0], words[1:]))
            else:
                faults.append(f"{name}: unparsed result line '{line}'")
    if not ended:
        faults.append(f"{name}: sta ended (status {status}) without a complete result, see {log}")
    elif status != 0 and not faults:
        faults.append(f"{name}: sta ended with status {status}, see {log}")
    return figures, faults


def run_all(script, sessions, work, jobs, timeout):
    work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_session, script, name, environment, work, timeout)
                   for name, environment in sessions]
        return [future.result() for future in futures]


def finish(lines, faults, report, expect_fail):
    verdict = "FAIL" if faults else "PASS"
    lines = lines + [""] + [f"fault: {fault}" for fault in faults] + [f"{report.stem}: {verdict}"]
    text = "\n".join(lines) + "\n"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    print(f"report: {report}")
    if expect_fail is None:
        return 1 if faults else 0
    if faults and any(expect_fail in fault for fault in faults):
        print(f"failed as expected: {expect_fail}")
        return 0
    print(f"expected a failure with '{expect_fail}'")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=str(ROOT / "build/signoff/sesheke_laf"),
                        help="the top's sign-off output folder")
    parser.add_argument("--partition", default=str(ROOT / "build/signoff/link_partition"),
                        help="the partition's sign-off output folder")
    parser.add_argument("--alone", action="store_true", help="time the partition by itself")
    parser.add_argument("--sdc", help="constraints in place of the level's own")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--work", default=str(ROOT / "build/sta/flat_timing"))
    parser.add_argument("--report", help="default: WORK/flat_timing.rpt")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the check fails with TEXT in its report")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    report = Path(args.report) if args.report else work / "flat_timing.rpt"
    base = {"FLAT_PARTITION": str(Path(args.partition).resolve()),
            "FLAT_TOP": "" if args.alone else str(Path(args.top).resolve())}
    if args.sdc:
        base["FLAT_SDC"] = str(Path(args.sdc).resolve())
    sessions = [(f"{mode}_{corner}", dict(base, FLAT_MODE=mode, FLAT_CORNER=corner))
                for mode in args.modes for corner in args.corners]
    results = run_all(ROOT / "scripts/flat_timing.tcl", sessions, work, args.jobs, args.timeout)

    level = "link_partition alone" if args.alone else "sesheke_laf with link_partition flat"
    lines = [f"flat timing of {level}",
             f"top: {base['FLAT_TOP'] or '-'}",
             f"partition: {base['FLAT_PARTITION']}",
             "",
             f"{'mode':6} {'corner':16} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} "
             f"{'hold WNS':>10} {'hold TNS':>10} {'failing':>8} {'endpoints':>10}"]
    faults = []
    for (name, environment), (figures, session_faults) in zip(sessions, results):
        faults.extend(session_faults)
        values = {key: words[0] for key, words in figures}
        unknown = [key for key in values if key not in TIMING_FIGURES]
        if unknown:
            faults.append(f"{name}: unknown figures {', '.join(unknown)}")
        missing = [key for key in TIMING_FIGURES if key not in values]
        if missing and not session_faults:
            faults.append(f"{name}: no {', '.join(missing)}")
        row = [values.get(key, "-") for key in
               ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing", "endpoints")]
        lines.append(f"{environment['FLAT_MODE']:6} {CORNERS[environment['FLAT_CORNER']]:16} "
                     f"{row[0]:>10} {row[1]:>10} {row[2]:>8} {row[3]:>10} {row[4]:>10} {row[5]:>8} {row[6]:>10}")
        for check in ("setup", "hold"):
            wns = values.get(f"{check}_wns", "0")
            if float(wns) < 0 and not any("negative" in fault for fault in session_faults):
                faults.append(f"{name}: negative {check} slack {wns} ns")
    if results and results[0][0]:
        values = {key: words[0] for key, words in results[0][0]}
        lines.append("")
        lines.append(f"partition instances {values.get('instances', '-')}, "
                     f"leaf cells {values.get('cells', '-')}")
    return finish(lines, faults, report, args.expect_fail)


if __name__ == "__main__":
    sys.exit(main())
