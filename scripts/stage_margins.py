#!/usr/bin/env python3
import argparse
import math
import re
import sys

ALLOWED_MISS = 0.100
WORST_SHOWN = 15
NEAR_CRITICAL = 1.0


class MarginError(Exception):
    pass


def read_margins(path):
    text = open(path).read()
    margins = {}
    for stage, variable in (("place", "SETUP_MARGIN_PLACE"), ("cts", "SETUP_MARGIN_CTS")):
        found = re.search(rf"^export {variable}\s*=\s*(\S+)\s*$", text, re.M)
        if not found:
            raise MarginError(f"{path}: no {variable}")
        margins[stage] = float(found.group(1))
    return margins


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise MarginError(f"{path}:{number}: not an endpoint and a slack")
            name, value = fields
            if name in slacks:
                raise MarginError(f"{path}:{number}: endpoint {name} listed twice")
            slacks[name] = math.inf if value in ("INF", "inf") else float(value)
    if not slacks:
        raise MarginError(f"{path}: no endpoints")
    if all(math.isinf(value) for value in slacks.values()):
        raise MarginError(f"{path}: no constrained endpoint")
    return slacks


def unread_parasitics(path):
    # a parasitic that read_spef could not place leaves its net without wires
    lines = open(path).read().splitlines()
    unplaced = [line.strip() for line in lines if ".spef line" in line]
    if not unplaced:
        return None
    limited = any("message limit" in line for line in lines)
    return (f"{path}: {'at least ' if limited else ''}{len(unplaced)} SPEF lines not read,"
            f" such as: {unplaced[0]}")


def compare(stage, margin, early, routed, report):
    constrained = {name: slack for name, slack in early.items() if not math.isinf(slack)}
    met = {name: slack for name, slack in constrained.items() if slack - margin >= 0}
    missing = sorted(name for name in met if name not in routed)
    unconstrained = sorted(name for name in met if name in routed and math.isinf(routed[name]))
    misses = sorted(((routed[name], met[name], name) for name in met
                     if name in routed and routed[name] < -ALLOWED_MISS))
    losses = sorted(((slack - routed[name], slack, routed[name], name) for name, slack in constrained.items()
                     if name in routed and not math.isinf(routed[name])), reverse=True)
    # smallest margin at which no endpoint of this stage would break the rule
    breaking = [slack for name, slack in constrained.items()
                if name in routed and routed[name] < -ALLOWED_MISS]
    needed = max(breaking, default=-math.inf)

    print(f"stage {stage}, setup margin {margin:.2f} ns", file=report)
    print(f"  endpoints {len(early)}, constrained {len(constrained)}, met with margin {len(met)}", file=report)
    print(f"  worst slack {min(constrained.values()):+.3f} ns", file=report)
    print(f"  met with margin but missing after routing: {len(missing)}", file=report)
    print(f"  met with margin but unconstrained after routing: {len(unconstrained)}", file=report)
    print(f"  met with margin but missing by more than {ALLOWED_MISS * 1000:.0f} ps after routing: {len(misses)}",
          file=report)
    if losses:
        values = [loss for loss, _, _, _ in losses]
        ordered = sorted(values)
        centile = lambda part: ordered[min(len(ordered) - 1, int(part * len(ordered)))]
        print(f"  slack lost to routing over {len(values)} endpoints: median {centile(0.5):+.3f}"
              f" p95 {centile(0.95):+.3f} p99 {centile(0.99):+.3f} largest {ordered[-1]:+.3f} ns", file=report)
    close = [loss for loss, slack, _, _ in losses if slack < margin + NEAR_CRITICAL]
    if close:
        print(f"  largest loss on the {len(close)} endpoints within {NEAR_CRITICAL:.1f} ns of the margin:"
              f" {max(close):+.3f} ns", file=report)
    if needed > -math.inf:
        print(f"  a margin above {needed:.3f} ns would have held every endpoint of this stage to the rule",
              file=report)
    else:
        print(f"  no endpoint of this stage misses by more than {ALLOWED_MISS * 1000:.0f} ps after routing",
              file=report)
    if misses:
        print(f"  misses after routing, worst {WORST_SHOWN}", file=report)
        for route, slack, name in misses[:WORST_SHOWN]:
            print(f"    {stage} {slack:+.3f} route {route:+.3f} ns  {name}", file=report)
    print(f"  largest slack losses, {WORST_SHOWN}", file=report)
    for loss, slack, route, name in losses[:WORST_SHOWN]:
        print(f"    lost {loss:.3f}: {stage} {slack:+.3f} route {route:+.3f} ns  {name}", file=report)
    for title, names in (("missing after routing", missing), ("unconstrained after routing", unconstrained)):
        for name in names[:WORST_SHOWN]:
            print(f"    {title}: {name}", file=report)
    print("", file=report)
    return len(misses), len(missing) + len(unconstrained)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("place_slacks")
    parser.add_argument("cts_slacks")
    parser.add_argument("route_slacks")
    parser.add_argument("tech_mk")
    parser.add_argument("--route-log", help="log of the routed session, searched for parasitics it could not read")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        margins = read_margins(arguments.tech_mk)
        stages = {"place": read_slacks(arguments.place_slacks), "cts": read_slacks(arguments.cts_slacks)}
        routed = read_slacks(arguments.route_slacks)
        unread = unread_parasitics(arguments.route_log) if arguments.route_log else None
        with open(arguments.report, "w") as report:
            print(f"{arguments.level}: setup slack at the slow corner, func mode, against the routed and"
                  f" extracted design (worst {min(routed.values()):+.3f} ns)", file=report)
            if unread:
                print(f"parasitics not fully read, {unread}", file=report)
            print("", file=report)
            for stage, slacks in stages.items():
                misses, lost = compare(stage, margins[stage], slacks, routed, report)
                verdict = "pass" if misses == 0 and lost == 0 else "FAIL"
                line = (f"{verdict} {arguments.level} {stage}: {misses} endpoints met with {margins[stage]:.2f} ns"
                        f" of margin miss by more than {ALLOWED_MISS * 1000:.0f} ps after routing")
                if lost:
                    line += f", {lost} are missing or unconstrained after routing"
                print(line)
                if verdict == "FAIL":
                    failures.append(line)
        if unread:
            print(f"FAIL {arguments.level}: {unread}")
            failures.append(unread)
    except (MarginError, OSError, ValueError) as error:
        print(f"FAIL {arguments.level}: {error}")
        sys.exit(1)
    print(f"stage_margins: report in {arguments.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
