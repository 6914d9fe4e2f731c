"""Scale the capacitance of a SPEF file by a factor, resistance unchanged.

The kit's extraction rules are nominal only. Sign-off takes the slow and
fast corners' parasitics as the nominal capacitance times 1.12 and 0.88, so
the flow's own timing after routing reads the same.

    scale_spef.py IN.spef FACTOR OUT.spef
"""
import os
import sys


def scale(lines, factor):
    section = None
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET") and len(fields) == 3:
            yield f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            continue
        if line.startswith("*"):
            word = fields[0] if fields else ""
            if word in ("*CAP", "*RES", "*CONN", "*END", "*INDUCT"):
                section = word
            yield line
            continue
        if section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            yield " ".join(fields) + "\n"
            continue
        yield line


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(source) as inp, open(target + ".new", "w") as out:
        nets = 0
        for line in scale(inp, factor):
            nets += line.startswith("*D_NET")
            out.write(line)
    if nets == 0:
        sys.exit(f"scale_spef.py: no *D_NET in {source}")
    os.replace(target + ".new", target)
    print(f"scale_spef.py: {nets} nets of {source} scaled by {factor} into {target}")


if __name__ == "__main__":
    main()
