#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

MIN_LENGTH_UM = 100.0
TOLERANCE = 0.10
REQUIRED_SHARE = 0.90
WORST_SHOWN = 15
BINS = [-0.30, -0.20, -0.15, -0.10, -0.05, 0.0, 0.05, 0.10, 0.15, 0.20, 0.30]


class CorrelationError(Exception):
    pass


def main_layer(net):
    return max(net["layers"], key=net["layers"].get)


def via_density(net):
    return 100.0 * net["vias"] / net["length"]


def beside(net, low, high):
    return "beside" in net and low <= net["beside"] < high


CLASSES = [
    ("next track", [("under 30%", lambda net: beside(net, 0.0, 0.3)), ("30 to 50%", lambda net: beside(net, 0.3, 0.5)),
                    ("50 to 70%", lambda net: beside(net, 0.5, 0.7)), ("70% up", lambda net: beside(net, 0.7, 2.0))]),
    ("layer", [(f"mostly {layer}", lambda net, layer=layer: main_layer(net) == layer)
               for layer in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]),
    ("rule", [("spacing rule", lambda net: net.get("rule", "-") != "-"), ("none", lambda net: net.get("rule", "-") == "-")]),
    ("vias", [("under 4/100um", lambda net: via_density(net) < 4), ("4 to 8/100um", lambda net: 4 <= via_density(net) < 8),
              ("8/100um up", lambda net: via_density(net) >= 8)]),
    ("length", [("100 to 250 um", lambda net: net["length"] < 250), ("250 to 500 um", lambda net: 250 <= net["length"] < 500),
                ("500 um up", lambda net: net["length"] >= 500)]),
]


def key(name):
    return name.replace("\\", "")


# tcl lists of the layer table, braces only, as techsetup.py writes them

def tcl_words(text):
    words, position = [], 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] == "{":
            depth, start = 1, position + 1
            position += 1
            while depth:
                if position == len(text):
                    raise CorrelationError("unbalanced braces in the layer table")
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
            words.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])


def tcl_dict(text):
    words = tcl_words(text)
    if len(words) % 2:
        raise CorrelationError(f"odd dictionary in the layer table: {text.strip()[:60]}")
    return dict(zip(words[0::2], words[1::2]))


def level_tables(text):
    found = re.search(r"^set level_rc \{", text, re.M)
    return tcl_dict(tcl_words(text[found.end() - 1:])[0]) if found else {}


def read_layer_table(path, level=None):
    text = open(path).read()
    found = re.search(r"^set layer_rc \{", text, re.M)
    if not found:
        raise CorrelationError(f"{path}: no 'set layer_rc'")
    body = tcl_words(text[found.end() - 1:])[0]

    # a level with its own table in level_rc reads that one, as the flow does
    own = level_tables(text)
    if level in own:
        body = tcl_dict(own[level]).get("layer_rc")
        if body is None:
            raise CorrelationError(f"{path}: level {level} has no layer_rc")
    table = {}
    for corner, layers in tcl_dict(body).items():
        table[corner] = {}
        for layer, pair in tcl_dict(layers).items():
            _, capacitance = (float(value) for value in tcl_words(pair))
            table[corner][layer] = capacitance
    if not table:
        raise CorrelationError(f"{path}: empty layer table")
    return table


# routed wires from rc_correlation.tcl

def read_wires(path):
    nets = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (5, 7, 8):
                raise CorrelationError(f"{path}:{number}: not five, seven or eight fields")
            name, kind, total, vias, layers = fields[:5]
            lengths = {}
            for item in filter(None, layers.split(",")):
                layer, _, length = item.partition("=")
                lengths[layer] = float(length)
            if key(name) in nets:
                raise CorrelationError(f"{path}:{number}: two nets read as {key(name)}")
            nets[key(name)] = {"name": name, "kind": kind, "length": float(total),
                               "vias": int(vias), "layers": lengths}
            if len(fields) >= 7:
                preferred, beside = float(fields[5]), float(fields[6])
                nets[key(name)]["beside"] = beside / preferred if preferred > 0 else 0.0
            if len(fields) == 8:
                nets[key(name)]["rule"] = fields[7]
    if not nets:
        raise CorrelationError(f"{path}: no routed nets")
    return nets


# total capacitance of each net from the SPEF, in pF

def read_spef(path):
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    scale, names, totals = None, {}, {}
    in_map = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise CorrelationError(f"{path}: cannot read {line.strip()}")
                scale = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise CorrelationError(f"{path}: cannot read {line.strip()}")
                name = names.get(fields[1], fields[1])
                totals[key(name)] = float(fields[2])
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if scale is None:
        raise CorrelationError(f"{path}: no *C_UNIT")
    if not totals:
        raise CorrelationError(f"{path}: no *D_NET")
    return {name: value * scale for name, value in totals.items()}


def fit_layers(nets, layers, extracted):
    # least squares of extracted capacitance over per-layer length, by normal equations
    size = len(layers)
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for name, net in nets.items():
        row = [net["layers"].get(layer, 0.0) for layer in layers]
        for i in range(size):
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
            matrix[i][size] += row[i] * extracted[name]
    used = [i for i in range(size) if matrix[i][i] > 0]
    reduced = [[matrix[i][j] for j in used] + [matrix[i][size]] for i in used]
    count = len(used)
    for column in range(count):
        pivot = max(range(column, count), key=lambda row: abs(reduced[row][column]))
        reduced[column], reduced[pivot] = reduced[pivot], reduced[column]
        if abs(reduced[column][column]) < 1e-12:
            return {}
        for row in range(count):
            if row != column:
                factor = reduced[row][column] / reduced[column][column]
                reduced[row] = [a - factor * b for a, b in zip(reduced[row], reduced[column])]
    return {layers[i]: reduced[n][count] / reduced[n][n] for n, i in enumerate(used)}


def judge(corner, factor, table, nets, extracted, report):
    if corner not in table:
        raise CorrelationError(f"the layer table has no corner {corner}")
    rows = []
    for name, net in nets.items():
        missing = set(net["layers"]) - set(table[corner])
        if missing:
            raise CorrelationError(f"net {net['name']} runs on {', '.join(sorted(missing))}, which the table lacks")
        estimate = sum(length * table[corner][layer] for layer, length in net["layers"].items())
        target = extracted[name] * factor
        if target <= 0:
            raise CorrelationError(f"net {net['name']} has no extracted capacitance")
        rows.append((estimate / target - 1.0, name, estimate, target))

    errors = [row[0] for row in rows]
    within = sum(abs(error) <= TOLERANCE for error in errors)
    share = within / len(rows)
    ordered = sorted(errors)
    centile = lambda part: ordered[min(len(ordered) - 1, int(part * len(ordered)))]

    print(f"corner {corner}: table {corner} against extraction x {factor:g}", file=report)
    print(f"  nets {len(rows)}, within {TOLERANCE:.0%}: {within} ({share:.1%})", file=report)
    print(f"  error mean {statistics.mean(errors):+.1%} sigma {statistics.pstdev(errors):.1%}"
          f" p5 {centile(0.05):+.1%} median {centile(0.5):+.1%} p95 {centile(0.95):+.1%}", file=report)
    for kind in sorted({net["kind"] for net in nets.values()}):
        picked = [error for error, name, _, _ in rows if nets[name]["kind"] == kind]
        inside = sum(abs(error) <= TOLERANCE for error in picked)
        print(f"  {kind.lower():6s} nets {len(picked):6d}, within {inside / len(picked):.1%},"
              f" mean {statistics.mean(picked):+.1%}", file=report)

    print("  by class (nets, within, mean error)", file=report)
    for label, classes in CLASSES:
        for name_of_class, test in classes:
            picked = [error for error, name, _, _ in rows if test(nets[name])]
            if picked:
                inside = sum(abs(error) <= TOLERANCE for error in picked)
                print(f"    {label:10s} {name_of_class:14s} {len(picked):6d} {inside / len(picked):6.1%}"
                      f" {statistics.mean(picked):+6.1%}", file=report)

    shares = [nets[name]["beside"] for _, name, _, _ in rows if "beside" in nets[name]]
    if shares:
        print("  share of length beside a wire on the next track", file=report)
        for low in range(10):
            count = sum(low <= 10 * value < low + 1 or (low == 9 and value >= 1.0) for value in shares)
            print(f"    {low * 10:3d} to {low * 10 + 10:3d}%     {count:6d} {'#' * round(60 * count / len(shares))}",
                  file=report)
        print(f"    median {statistics.median(shares):.0%}", file=report)

    print("  distribution of table / extraction - 1", file=report)
    edges = [-float("inf")] + BINS + [float("inf")]
    for low, high in zip(edges, edges[1:]):
        count = sum(low <= error < high for error in errors)
        label = f"{low:+.0%} to {high:+.0%}" if abs(low) != float("inf") and abs(high) != float("inf") else \
            (f"below {high:+.0%}" if low == -float("inf") else f"from {low:+.0%}")
        print(f"    {label:16s} {count:6d} {'#' * round(60 * count / len(rows))}", file=report)

    layers = sorted(table[corner])
    fitted = fit_layers(nets, layers, {name: value * factor for name, value in extracted.items()})
    print("  per-layer capacitance, table and least-squares fit to the extraction (fF/um)", file=report)
    for layer in layers:
        run = sum(net["layers"].get(layer, 0.0) for net in nets.values())
        fit = f"{fitted[layer] * 1000:.4f}" if layer in fitted else "-"
        print(f"    {layer:10s} table {table[corner][layer] * 1000:.4f} fit {fit:>7s} over {run / 1000:.1f} mm", file=report)

    if len(fitted) == len({layer for net in nets.values() for layer in net["layers"]}):
        refit = [sum(length * fitted[layer] for layer, length in nets[name]["layers"].items()) / target - 1.0
                 for _, name, _, target in rows]
        inside = sum(abs(error) <= TOLERANCE for error in refit)
        print(f"  with the fitted values {inside / len(rows):.1%} of the nets would be within {TOLERANCE:.0%}",
              file=report)

        # a fit to half of the nets, judged on the other half, shows whether the fitted values
        # describe the level or only the nets that they were fitted to
        names = sorted(name for _, name, _, _ in rows)
        halves = (names[0::2], names[1::2])
        for fitted_half, judged_half in (halves, halves[::-1]):
            half = fit_layers({name: nets[name] for name in fitted_half}, layers,
                              {name: extracted[name] * factor for name in fitted_half})
            judged = [name for name in judged_half if set(nets[name]["layers"]) <= set(half)]
            if not judged:
                print("  a fit to half of the nets judged no net of the other half", file=report)
                continue
            inside = sum(abs(sum(length * half[layer] for layer, length in nets[name]["layers"].items())
                             / (extracted[name] * factor) - 1.0) <= TOLERANCE for name in judged)
            print(f"  fitted to {len(fitted_half)} nets, {inside / len(judged):.1%} of the other {len(judged)}"
                  f" within {TOLERANCE:.0%}", file=report)

    print(f"  worst {WORST_SHOWN} nets", file=report)
    for error, name, estimate, target in sorted(rows, key=lambda row: -abs(row[0]))[:WORST_SHOWN]:
        net = nets[name]
        layout = " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(net["layers"].items()))
        print(f"    {error:+7.1%} table {estimate * 1000:8.2f} fF extracted {target * 1000:8.2f} fF"
              f" {net['length']:7.1f} um vias {net['vias']:3d} {layout}  {net['name']}", file=report)
    print("", file=report)
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("wires")
    parser.add_argument("spef")
    parser.add_argument("layer_table")
    parser.add_argument("--corner", action="append", metavar="NAME=FACTOR", required=True,
                        help="a corner of the table and the factor on the nominal extraction that it is held to")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        table = read_layer_table(arguments.layer_table, arguments.level)
        source = arguments.level if arguments.level in level_tables(open(arguments.layer_table).read()) else "default"
        routed = read_wires(arguments.wires)
        extracted = read_spef(arguments.spef)
        nets = {name: net for name, net in routed.items() if net["length"] > MIN_LENGTH_UM}
        if not nets:
            raise CorrelationError(f"no routed net over {MIN_LENGTH_UM:.0f} um in {arguments.wires}")
        unextracted = [nets[name]["name"] for name in nets if name not in extracted]
        if unextracted:
            raise CorrelationError(f"{len(unextracted)} routed nets are not in {arguments.spef},"
                                   f" such as {' '.join(unextracted[:5])}")
        corners = []
        for item in arguments.corner:
            corner, _, factor = item.partition("=")
            corners.append((corner, float(factor)))

        with open(arguments.report, "w") as report:
            print(f"{arguments.level}: {len(nets)} of {len(routed)} routed nets are over {MIN_LENGTH_UM:.0f} um",
                  file=report)
            print(f"extraction {arguments.spef}, layer table {arguments.layer_table} ({source})", file=report)
            print("", file=report)
            for corner, factor in corners:
                share = judge(corner, factor, table, nets, extracted, report)
                verdict = "pass" if share >= REQUIRED_SHARE else "FAIL"
                line = (f"{verdict} {arguments.level} {corner}: {share:.1%} of {len(nets)} nets within"
                        f" {TOLERANCE:.0%}, {REQUIRED_SHARE:.0%} required")
                print(line)
                if verdict == "FAIL":
                    failures.append(line)
    except (CorrelationError, OSError, ValueError) as error:
        print(f"FAIL {arguments.level}: {error}")
        sys.exit(1)
    print(f"rc_correlation: report in {arguments.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
