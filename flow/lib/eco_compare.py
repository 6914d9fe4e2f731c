"""usage: eco_compare.py FIGURES REPORT_JSON AGREEMENT_NS ROUTES"""
import json
import sys

# Setup at the fast corner is shown and not judged. The ECO's session loads
# both corners, so the port budgets take their reference register over both,
# where sign-off takes it at each corner alone; on run 35's top the two
# readings stood 96 ps apart on the same layout.
JUDGED = (("setup", "slow"), ("hold", "slow"), ("hold", "fast"))
SHOWN = (("setup", "fast"),)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    figures_path, report_path, limit_text, routes_path = sys.argv[1:]
    lines = {}
    for line in open(figures_path):
        words = line.split()
        if words:
            lines[words[0]] = words[1:]
    if "predicted" not in lines:
        sys.exit("no predicted figures in " + figures_path)
    ours = dict(zip(lines["predicted"][::2], lines["predicted"][1::2]))
    report = json.load(open(report_path))
    figures = report["figures"]
    limit = float(limit_text)

    worst = 0.0
    for kind, corner in JUDGED + SHOWN:
        keys = [key for key in figures if key.startswith(f"{kind}_slack_func_{corner}") and key.endswith("_ns")]
        if len(keys) != 1:
            sys.exit(f"no sign-off figure for {kind} at the {corner} corner")
        if f"{kind}_{corner}" not in ours:
            sys.exit(f"no predicted {kind} at the {corner} corner in {figures_path}")
        predicted = float(ours[f"{kind}_{corner}"])
        theirs = figures[keys[0]]
        error = predicted - theirs
        judged = (kind, corner) in JUDGED
        if judged:
            worst = max(worst, abs(error))
        note = "" if judged else ", shown, not judged"
        print(f"{kind} {corner}: eco {predicted:+.3f} ns, sign-off {theirs:+.3f} ns, error {error * 1000:+.0f} ps{note}")
    print(f"largest error {worst * 1000:.0f} ps, allowed {limit * 1000:.0f} ps")

    failed = []
    mended = int(ours["slew"]) + int(ours["capacitance"]) == 0
    for name, check in report["checks"].items():
        for item in check["items"]:
            if item["status"] != "fail":
                continue
            # a pending row must not hide a limit that the ECO meant to meet
            if mended and item["name"].split("/")[0] in ("slew", "capacitance"):
                failed.append(f"{name} {item['name']}: {item['text']}")
            elif item.get("pending") or item["name"].startswith("pending/"):
                print(f"open, {name} {item['name']}: {item['text']}")
            else:
                failed.append(f"{name} {item['name']}")
    if failed:
        print("failed at sign-off: " + ", ".join(failed))

    # every route of the round ends with no marker of the router's own
    routes = [line.split() for line in open(routes_path) if line.strip()]
    if not routes:
        sys.exit("no route recorded in " + routes_path)
    unclean = [f"{route[0]} route: {route[2]} markers" for route in routes
               if len(route) < 3 or route[1] != "markers" or route[2] != "0"]
    if unclean:
        print("router not clean: " + ", ".join(unclean))
    sys.exit(1 if worst > limit or failed or unclean else 0)


if __name__ == "__main__":
    main()
