"""Tabulate a level's timing model against its flat timing at the ports.

    compare.py FLAT FLAT_PLAIN MODEL REPORT

Each input file holds 'port check value pin' lines from compare.tcl: the
flat layout with the level's derates, the flat layout without them, and the
model with the derates. Values are in ns.
"""
import sys


def read(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 3 or fields[2] == "none":
            sys.exit(f"compare.py: no path for '{line.strip()}' in {path}")
        values[fields[0], fields[1]] = (float(fields[2]), fields[3] if len(fields) > 3 else "")
    if not values:
        sys.exit(f"compare.py: nothing in {path}")
    return values


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    flat, plain, model = (read(path) for path in sys.argv[1:4])
    if not (flat.keys() == plain.keys() == model.keys()):
        sys.exit("compare.py: the three sessions timed different ports")
    rows = [("port", "check", "flat", "model", "model - flat", "flat, no derate", "flat pin")]
    for key in flat:
        rows.append((key[0], key[1], f"{flat[key][0]:.3f}", f"{model[key][0]:.3f}",
                     f"{model[key][0] - flat[key][0]:+.3f}", f"{plain[key][0]:.3f}", flat[key][1]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(sys.argv[4], "w") as report:
        for row in rows:
            report.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    print(open(sys.argv[4]).read(), end="")


if __name__ == "__main__":
    main()
