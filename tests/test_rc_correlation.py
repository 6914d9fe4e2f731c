import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "rc_correlation"
SCRIPT = ROOT / "scripts" / "rc_correlation.py"


def report(folder, spef):
    out = folder / "rc.rpt"
    subprocess.run([sys.executable, SCRIPT, "case", CASES / "wires.txt", spef, ROOT / "flow" / "tech" / "layer_rc.tcl",
                    "--corner", "typical=1.0", "--report", out], check=False, capture_output=True)
    return out.read_text()


def test_each_half_is_judged_on_a_fit_to_the_other(tmp_path):
    text = report(tmp_path, CASES / "good.spef")
    halves = re.findall(r"fitted to (\d+) nets, ([\d.]+)% of the other (\d+) within 10%", text)
    assert [(fitted, judged) for fitted, _, judged in halves] == [("5", "5"), ("5", "5")]
    assert all(float(share) == 100.0 for _, share, _ in halves)
