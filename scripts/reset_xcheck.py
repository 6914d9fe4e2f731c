#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

from scan_shift import CELL_MODELS, ROOT, SRAM_MODELS, CannotRun, delayed_netlist, delayed_wrappers, read_verilog, run

CONTROL_OUTPUTS = {
    "sesheke_laf": ["map_strobe", "cal_trigger", "hreadyout", "hresp", "map_status", "map_bits", "scan_out"],
    "link_partition": ["frame_status", "frame_bits", "reg_ack"],
}
CLOCK_PERIODS = {"core_clk": 7.352, "hclk": 20.0}
RESETS = ["core_rst_n", "hresetn"]
RESET_LENGTH = 80.0
RESET_START = 23.4
IDLE_HIGH = {"hready"}
STROBE = "bx_strobe"
CROSSING_PHASE = "xing_phase"
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 1800


def testbench(module, outputs, cycles, sample_file):
    clocks = [clock for clock in CLOCK_PERIODS if clock in module.directions]
    if "core_clk" not in clocks:
        raise CannotRun(f"{module.name} has no core_clk")
    resets = [reset for reset in RESETS if reset in module.directions]
    if not resets:
        raise CannotRun(f"{module.name} has no reset port")
    lines = ["`timescale 1ns/1ps", "", "module reset_xcheck_tb;"]
    connections = []
    for port in module.port_order:
        span = module.ranges.get(port)
        declared = f" [{span[0]}:{span[1]}]" if span else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind}{declared} {port};")
        connections.append(f".{port}({port})")
    lines += ["  integer cycle;", "  integer file;", "  real released;", ""]

    lines.append("  initial begin")
    for port in module.port_order:
        if module.directions[port] != "input" or port in clocks:
            continue
        value = "'x" if port in resets else "'1" if port in IDLE_HIGH else "'0"
        lines.append(f"    {port} = {value};")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines += ["    cycle = 0;", "    released = -1.0;", "  end", ""]
    for clock in clocks:
        lines.append(f"  always #{CLOCK_PERIODS[clock] / 2:.3f} {clock} = ~{clock};")
    lines += ["", f"  {module.name} dut ({', '.join(connections)});", ""]

    idle = []
    if STROBE in module.directions:
        idle.append(f"    {STROBE} = (cycle % 4) == 0;")
    if CROSSING_PHASE in module.directions:
        idle.append(f"    {CROSSING_PHASE} = cycle % 4;")
    lines += ["  always @(negedge core_clk) begin", *idle, "    cycle = cycle + 1;", "  end", ""]

    values = ", ".join(outputs)
    formats = " ".join(["%b"] * len(outputs))
    for clock in clocks:
        lines += [f"  always @(negedge {clock})",
                  f"    $fwrite(file, \"%0.3f {clock} {formats}\\n\", $realtime, {values});", ""]

    lines += ["  initial begin",
              f"    file = $fopen(\"{sample_file}\", \"w\");",
              f"    #{RESET_START};",
              *[f"    {reset} = 1'b0;" for reset in resets],
              f"    #{RESET_LENGTH};",
              *[f"    {reset} = 1'b1;" for reset in resets],
              "    released = $realtime;",
              "    $fwrite(file, \"%0.3f released\\n\", released);",
              f"    repeat ({cycles}) @(posedge core_clk);",
              "    $fclose(file);",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def check(arguments):
    started = time.monotonic()
    for path in CELL_MODELS + SRAM_MODELS:
        if not path.is_file():
            raise CannotRun(f"missing kit model {path}")
    modules = read_verilog(arguments.netlist)
    top = arguments.top or next(iter(modules))
    if top not in modules:
        raise CannotRun(f"no module {top} in {arguments.netlist}")
    module = modules[top]
    outputs = arguments.outputs or CONTROL_OUTPUTS.get(top)
    if not outputs:
        raise CannotRun(f"no control outputs known for {top}; name them with --outputs")
    for port in outputs:
        if module.directions.get(port) != "output":
            raise CannotRun(f"{top} has no output {port}")

    work = Path(arguments.work or ROOT / "build" / "scanchk" / f"xcheck_{Path(arguments.netlist).stem}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    # Icarus schedules the zero-delay clock tree and the flops in one time step, so
    # the kit's models then lose bits behind the tree. Each flop gets a Q delay.
    sources = []
    flops = set()
    for index, path in enumerate([arguments.netlist] + arguments.include):
        if not Path(path).is_file():
            raise CannotRun(f"missing file {path}")
        text = Path(path).read_text(errors="replace")
        used = set(re.findall(r"^\s*(sg13g2_sdfrbpq_\d+)\s", text, re.M))
        flops |= used
        target = work / f"netlist_{index}.v"
        delayed_netlist(path, target, used)
        sources.append(str(target))
    bench = work / "reset_xcheck_tb.v"
    wrappers = "\n".join(["`timescale 1ns/10ps", ""] + delayed_wrappers(flops))
    bench.write_text(wrappers + "\n" + testbench(module, outputs, arguments.cycles, "samples.txt"))
    models = [str(path) for path in CELL_MODELS + SRAM_MODELS]

    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(work / "sim.vvp"), "-s", "reset_xcheck_tb",
         *models, *sources, str(bench)], work / "build.log", BUILD_TIMEOUT, work)
    build_time = time.monotonic() - started
    started = time.monotonic()
    samples = work / "samples.txt"
    samples.unlink(missing_ok=True)
    run(["vvp", "-n", str(work / "sim.vvp")], work / "run.log", RUN_TIMEOUT, work)
    run_time = time.monotonic() - started
    if not samples.is_file():
        raise CannotRun("the simulation wrote no samples")

    released = None
    last_unknown = {port: None for port in outputs}
    faults = {port: [] for port in outputs}
    count = 0
    for line in samples.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1] == "released":
            released = float(fields[0])
            continue
        if len(fields) != 2 + len(outputs):
            raise CannotRun(f"unreadable sample line: {line[:80]}")
        stamp = float(fields[0])
        count += released is not None
        for port, value in zip(outputs, fields[2:]):
            unknown = [len(value) - 1 - i for i, bit in enumerate(value) if bit in "xXzZ"]
            if not unknown:
                continue
            last_unknown[port] = stamp
            if released is not None and len(faults[port]) < 3:
                bits = ", ".join(str(b) for b in sorted(unknown)[:6]) + (" ..." if len(unknown) > 6 else "")
                faults[port].append(f"{len(unknown)} bits unknown at {stamp:.1f} ns ({fields[1]} sample): {bits}")
    if released is None:
        raise CannotRun("the simulation did not reach the reset release")
    if count == 0:
        raise CannotRun("no samples after the reset release")

    last_sample = stamp
    passed = failed = 0
    print(f"reset: {', '.join(r for r in RESETS if r in module.directions)} low from {RESET_START:.1f} "
          f"to {released:.1f} ns, then {arguments.cycles} core cycles idle")
    for port in outputs:
        width = len(module.bits(port))
        if last_unknown[port] is None:
            known = "never unknown"
        elif last_unknown[port] >= last_sample:
            known = "still unknown at the end"
        else:
            known = f"known after {last_unknown[port]:.1f} ns"
        allowed = port in arguments.allow_unknown
        status = "FAIL" if faults[port] and not allowed else "pass"
        print(f"{status:4}  {port} [{width}]: {known}" + (", allowed as documented" if faults[port] and allowed else ""))
        for fault in faults[port]:
            print(f"        {fault}")
        passed += status == "pass"
        failed += status == "FAIL"
    print(f"time: build {build_time:.0f} s, simulation {run_time:.0f} s, {count} samples after release")
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--include", action="append", default=[],
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--outputs", nargs="+")
    parser.add_argument("--allow-unknown", nargs="+", default=[], metavar="PORT",
                        help="outputs whose unknown state after reset is documented")
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--work")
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
        passed, failed = check(arguments)
    except CannotRun as error:
        print(f"FAIL  cannot run: {error}")
        passed, failed = 0, 1
    print(f"xcheck: {passed} passed, {failed} failed")
    sys.stdout = original
    if arguments.expect_fail is not None:
        caught = failed > 0 and arguments.expect_fail in "".join(report)
        print(f"expected failure {'seen' if caught else 'NOT seen'}: {arguments.expect_fail}")
        return 0 if caught else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
