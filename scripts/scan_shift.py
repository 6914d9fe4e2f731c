#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v",
               PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = [PDK / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               PDK / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
SRAM_PREFIX = "RM_IHPSG13_"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FIRST_SYNC_STAGE = re.compile(r"(^|[/.])stage1(_reg)?($|[^0-9A-Za-z_])")
SHIFT_PERIOD = 40
DELAYED_PREFIX = "delayed_"
Q_DELAY = 0.1
PATTERN_BITS = 256
SEEDS = (1, 2)
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 900


class CannotRun(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"parse error in {path} line {line}: unexpected {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        position = match.end()
        if kind in ("space", "directive"):
            continue
        if kind == "escaped":
            body = value[1:]
            value = body if PLAIN_NAME.match(body) else value
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(value):
    size, _, rest = value.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        number = int(digits)
        width = int(size) if size else 32
        return [f"1'b{(number >> i) & 1}" for i in reversed(range(width))]
    step = bits_per_digit[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [f"1'b{'z' if digit == '?' else digit}"] * step
        else:
            bits += [f"1'b{b}" for b in format(int(digit, 16), f"0{step}b")]
    width = int(size) if size else len(bits)
    bits = ["1'b0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.port_order if self.directions[port] == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CannotRun(f"parse error in {self.path}: unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise CannotRun(f"parse error in {self.path}: expected {expected!r}, found {value!r} "
                            f"after {' '.join(t[1] for t in self.tokens[max(0, self.index - 6):self.index])}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            word = self.take()
            if word in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif word == "primitive":
                while self.take() != "endprimitive":
                    pass
            else:
                raise CannotRun(f"parse error in {self.path}: {word!r} outside a module")
        return found

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        span = None
        while self.peek() in ("wire", "logic", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            span = self.range_()
        while True:
            name = self.take()
            if kind != "wire":
                if name not in module.port_order:
                    module.port_order.append(name)
                module.directions[name] = kind
            if span is not None:
                module.ranges[name] = span
            if self.peek() != ",":
                return
            self.take(",")
            if self.peek() in ("input", "output", "inout"):
                return

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.peek()
                if word in ("input", "output", "inout"):
                    self.take()
                    self.declaration(module, word)
                    continue
                module.port_order.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                self.declaration(module, word)
                self.take(";")
            elif word in ("wire", "supply0", "supply1", "tri", "reg"):
                self.declaration(module, "wire")
                self.take(";")
            elif word == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.tokens[self.index - 1][0] == "name":
                self.instance(module, word)
            else:
                raise CannotRun(f"parse error in {self.path}: unexpected {word!r} in module {module.name}")
        for port in module.port_order:
            if port not in module.directions:
                raise CannotRun(f"parse error in {self.path}: port {port} of {module.name} has no direction")
        return module

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            word = self.take()
            depth += word == "("
            depth -= word == ")"
            if depth == 0:
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise CannotRun(f"parse error in {self.path}: instance {name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        value = self.take()
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits(f"32'd{value}")
        if kind != "name":
            raise CannotRun(f"parse error in {self.path}: unexpected {value!r} in a connection")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)


def read_verilog(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing file {path}")
    text = path.read_text(errors="replace")
    return Parser(tokenize(text, path), path).modules()


class Library:
    def __init__(self):
        self.outputs = {}
        self.kinds = {}
        self.recrem = {}
        for path in CELL_MODELS + SRAM_MODELS:
            if not path.is_file():
                raise CannotRun(f"missing kit model {path}")
        text = CELL_MODELS[1].read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            function = body.split("specify")[0]
            outputs = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
            inputs = re.findall(r"^\s*input\s+([^;]+);", body, re.M)
            outputs = [p.strip() for group in outputs for p in group.split(",")]
            inputs = [p.strip() for group in inputs for p in group.split(",")]
            self.outputs[name] = set(outputs)
            gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", function, re.M)
            if "ihp_dff" in function:
                kind = "scan flop" if SCAN_FLOP.match(name) else "flop"
            elif CLOCK_GATE.match(name):
                kind = "clock gate"
            elif "ihp_latch" in function:
                kind = "latch"
            elif len(inputs) == 1 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
                kind = "buffer" if gates[0][0] == "buf" else "inverter"
            else:
                kind = "logic"
            self.kinds[name] = kind
            checks = re.findall(r"\$recrem\s*\(\s*\w+\s+(\w+)\s*,\s*\w+\s+(\w+)[^;]*?,\s*(\w+)\s*,\s*(\w+)\s*\)", body)
            held = set(re.findall(r"\$setuphold\s*\([^;]*?,\s*\w+\s*,\s*(\w+)\s*\)", body))
            held |= set(re.findall(r"\$setuphold\s*\([^;]*?,\s*(\w+)\s*,\s*\w+\s*\)", body))
            for reference, data, delayed_reference, delayed_data in checks:
                for signal, delayed in ((reference, delayed_reference), (data, delayed_data)):
                    if delayed not in held:
                        self.recrem.setdefault(name, {})[delayed] = signal
        sram = SRAM_MODELS[0].read_text()
        name = re.search(r"^module\s+(\w+)", sram, re.M).group(1)
        self.outputs[name] = {n for n in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", sram, re.M)}
        self.kinds[name] = "sram"


class Design:
    def __init__(self, module, library, blackboxes):
        self.module = module
        self.library = library
        self.blackboxes = blackboxes
        self.parent = {}
        self.driver = {}
        self.instances = {}
        self.problems = []
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CannotRun(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            for a, b in zip(left, right):
                self.union(a, b)
        for port in module.port_bits("input"):
            self.drive(port, ("port", port))
        for cell, name, pins in module.instances:
            kind = self.kind(cell)
            self.instances[name] = (cell, kind, pins)
            if kind == "blackbox":
                box = blackboxes[cell]
                for pin, bits in pins.items():
                    if box.directions.get(pin) == "output":
                        for i, bit in enumerate(box.bits(pin)):
                            if i < len(bits):
                                self.drive(bits[i], ("pin", name, bit))
                continue
            for pin, bits in pins.items():
                if pin in library.outputs[cell] and bits:
                    self.drive(bits[0], ("cell", name, pin))

    def kind(self, cell):
        if cell in self.library.kinds:
            return self.library.kinds[cell]
        if cell in self.blackboxes:
            return "blackbox"
        if cell.startswith(SRAM_PREFIX):
            raise CannotRun(f"no model for macro {cell}")
        raise CannotRun(f"unknown cell {cell} in {self.module.name}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b") or b in self.module.directions or b.split("[")[0] in self.module.directions:
                a, b = b, a
            self.parent[b] = a

    def drive(self, net, source):
        net = self.find(net)
        if net in self.driver and self.driver[net] != source:
            self.problems.append(f"net {net} has two drivers")
        self.driver[net] = source

    def source(self, net, through_gates=False):
        inversions = 0
        if net is None:
            return ("open", "unconnected pin"), inversions
        for _ in range(1000):
            net = self.find(net)
            if net.startswith("1'b"):
                return ("constant", net), inversions
            source = self.driver.get(net)
            if source is None:
                return ("open", net), inversions
            if source[0] in ("port", "pin"):
                return source, inversions
            _, name, pin = source
            cell, kind, pins = self.instances[name]
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = pin_net(pins, "A")
                continue
            if kind == "clock gate" and through_gates:
                net = pin_net(pins, "CLK")
                continue
            return source, inversions
        return ("loop", net), inversions


def pin_net(pins, pin):
    bits = pins.get(pin)
    return bits[0] if bits else None


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "pin":
        return f"pin {source[1]}.{source[2]}"
    if source[0] == "cell":
        return f"{source[1]}.{source[2]}"
    return f"{source[0]} {source[1]}"


def indexed_bits(module, port):
    bits = module.bits(port)
    if len(bits) == 1 and port not in module.ranges:
        return {0: port}
    return {int(bit.rsplit("[", 1)[1][:-1]): bit for bit in bits}


def clock_name(source, inversions):
    name = source[1] if source[0] == "port" else describe(source)
    return name + (" inverted" if inversions % 2 else "")


class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.through = None
        self.faults = []
        self.measured = {}


def trace(design, scan_in_port, scan_out_port, scan_enable, clock_ports):
    module = design.module
    scan_ins = indexed_bits(module, scan_in_port)
    scan_outs = indexed_bits(module, scan_out_port)
    if sorted(scan_ins) != sorted(scan_outs):
        raise CannotRun(f"{scan_in_port} and {scan_out_port} of {module.name} differ in width")
    flops = {name for name, (cell, kind, pins) in design.instances.items() if kind == "scan flop"}
    plain = sorted(name for name, (cell, kind, pins) in design.instances.items() if kind in ("flop", "latch"))
    predecessor = {}
    for name in flops:
        source, inversions = design.source(pin_net(design.instances[name][2], "SCD"))
        predecessor[name] = (source, inversions)
    successors = {}
    for name, (source, _) in predecessor.items():
        if source[0] == "cell" and source[1] in flops and source[2] == "Q":
            successors.setdefault(source[1], []).append(name)

    chains = []
    seen = {}
    for index in sorted(scan_ins):
        chain_in, chain_out = scan_ins[index], scan_outs[index]
        chain = Chain(index, chain_in, chain_out)
        chains.append(chain)
        source, inversions = design.source(chain_out)
        order = []
        while True:
            chain.inversions += inversions
            if source[0] == "cell" and source[1] in flops and source[2] == "Q":
                flop = source[1]
                if flop in order:
                    chain.faults.append(f"loop at {flop}")
                    break
                order.append(flop)
                source, inversions = predecessor[flop]
                continue
            if source[0] == "port":
                if source[1] != chain_in:
                    chain.faults.append(f"{chain_out} traces back to {source[1]}, not {chain_in}")
                break
            if source[0] == "pin":
                instance, pin = source[1], source[2]
                cell, _, pins = design.instances[instance]
                box = design.blackboxes[cell]
                outputs = indexed_bits(box, scan_out_port)
                inputs = indexed_bits(box, scan_in_port)
                chain.through = f"{instance}.{pin}"
                if pin not in outputs.values():
                    chain.faults.append(f"{chain_out} comes from {instance}.{pin}, not a scan output")
                    break
                # chain k of block instance p is chain p times the block's chain count plus k
                position = next(i for i, bit in outputs.items() if bit == pin)
                number = re.search(r"(\d+)$", instance)
                expected = int(number.group(1)) * len(outputs) + position if number else None
                if expected != index:
                    chain.faults.append(f"{chain_out} comes from {instance}.{pin}, which is chain {expected}")
                box_in = inputs.get(position)
                connected = pins.get(scan_in_port, [])
                order_in = box.bits(scan_in_port)
                if box_in is None or len(connected) != len(order_in):
                    chain.faults.append(f"{instance} has no scan input for {pin}")
                    break
                inner, inner_inversions = design.source(connected[order_in.index(box_in)])
                chain.inversions += inner_inversions
                if inner != ("port", chain_in):
                    chain.faults.append(f"{instance}.{box_in} comes from {describe(inner)}, not {chain_in}")
                for clock_pin in clock_ports:
                    if clock_pin in pins:
                        clock, clock_inversions = design.source(pin_net(pins, clock_pin), through_gates=True)
                        chain.clocks.add(clock_name(clock, clock_inversions))
                enable, enable_inversions = design.source(pin_net(pins, scan_enable))
                if enable != ("port", scan_enable) or enable_inversions % 2:
                    chain.faults.append(f"scan enable of {instance} comes from {describe(enable)}")
                break
            chain.faults.append(f"broken: scan data reaches {describe(source)}"
                                + (f" after {order[-1]}" if order else ""))
            break
        chain.flops = list(reversed(order))
        for flop in chain.flops:
            seen.setdefault(flop, []).append(index)
        if chain.flops and FIRST_SYNC_STAGE.search(chain.flops[-1]):
            chain.faults.append(f"ends on the synchroniser's first stage {chain.flops[-1]}")
        for flop in chain.flops:
            pins = design.instances[flop][2]
            clock, clock_inversions = design.source(pin_net(pins, "CLK"), through_gates=True)
            chain.clocks.add(clock_name(clock, clock_inversions))
            enable, enable_inversions = design.source(pin_net(pins, "SCE"))
            if enable != ("port", scan_enable) or enable_inversions % 2:
                chain.faults.append(f"scan enable of {flop} comes from {describe(enable)}")
        if len(chain.clocks) > 1:
            chain.faults.append("changes clock: " + ", ".join(sorted(chain.clocks)))

    shared = {flop: indices for flop, indices in seen.items() if len(indices) > 1}
    for flop, indices in shared.items():
        for index in set(indices):
            chains[index].faults.append(f"{flop} is also on chain {', '.join(str(i) for i in indices if i != index)}")
    for flop, following in successors.items():
        if len(following) > 1:
            for index in set(seen.get(flop, [])):
                chains[index].faults.append(f"{flop} feeds the scan input of {len(following)} flops")
    unchained = sorted(flops - set(seen))
    return chains, unchained, plain, len(flops)


def testbench(design, chains, blackboxes, scan_in_port, scan_out_port, clocks, cycles, pattern_file, output_file):
    module = design.module
    lines = ["`timescale 1ns/1ps", ""]
    lines += delayed_wrappers({cell for cell, _, _ in module.instances if SCAN_FLOP.match(cell)})
    for cell, box in blackboxes.items():
        lines.append(f"module {cell} ({', '.join(box.port_order)});")
        for port in box.port_order:
            width = ""
            if port in box.ranges:
                width = f" [{box.ranges[port][0]}:{box.ranges[port][1]}]"
            lines.append(f"  {box.directions[port]}{width} {port};")
        for port in box.port_order:
            if box.directions[port] == "output":
                driven = scan_in_port if port == scan_out_port else "'0"
                lines.append(f"  assign {port} = {driven};")
        lines += ["endmodule", ""]
    # Verilator drops $recrem, so the delayed reset that the kit's scan flop takes
    # from it would stay undriven and hold the flop in reset. A bound wire drives it.
    for cell, delayed in sorted(design.library.recrem.items()):
        if not any(c == cell for c, _, _ in module.instances):
            continue
        for target, signal in sorted(delayed.items()):
            lines.append(f"bind {cell} recrem_bypass u_{target.lower()}_bypass (.signal_in({signal}), .signal_out({target}));")
    lines += ["", "module recrem_bypass (input wire signal_in, output wire signal_out);",
              "  assign signal_out = signal_in;", "endmodule", ""]
    width = len(module.bits(scan_in_port))
    lines.append("module scan_shift_tb;")
    connections = []
    for port in module.port_order:
        span = module.ranges.get(port)
        declared = f" [{span[0]}:{span[1]}]" if span else ""
        if module.directions[port] == "input":
            lines.append(f"  logic{declared} {port};")
        else:
            lines.append(f"  wire{declared} {port};")
        connections.append(f".{port}({port})")
    lines += [f"  logic [{width - 1}:0] patterns [0:{cycles - 1}];", "  integer cycle;", "  integer file;", ""]
    lines.append("  initial begin")
    for port in module.port_order:
        if module.directions[port] != "input":
            continue
        value = "'0"
        if port in ("test_mode", "scan_en") or port.endswith("rst_n") or port.endswith("resetn"):
            value = "'1"
        lines.append(f"    {port} = {value};")
    lines.append("  end")
    for clock in clocks:
        lines.append(f"  always #{SHIFT_PERIOD // 2} {clock} = ~{clock};")
    lines += ["",
              f"  {module.name} dut ({', '.join(connections)});",
              "",
              "  initial begin",
              f"    $readmemh(\"{pattern_file}\", patterns);",
              f"    file = $fopen(\"{output_file}\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      @(negedge {clocks[0]});",
              f"      {scan_in_port} = patterns[cycle];",
              f"      #{SHIFT_PERIOD // 2 - 1};",
              f"      $fwrite(file, \"%b\\n\", {scan_out_port});",
              "    end",
              "    $fclose(file);",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def delayed_netlist(source, target, cells):
    text = Path(source).read_text(errors="replace")
    pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(cell) for cell in cells) + r")(\s)", re.M)
    Path(target).write_text(pattern.sub(lambda m: f"{m.group(1)}{DELAYED_PREFIX}{m.group(2)}{m.group(3)}", text))


def delayed_wrappers(cells):
    lines = []
    for cell in sorted(cells):
        lines += [f"module {DELAYED_PREFIX}{cell} (Q, CLK, D, RESET_B, SCD, SCE);",
                  "  output Q;",
                  "  input CLK, D, RESET_B, SCD, SCE;",
                  "  wire cell_q;",
                  f"  {cell} u_cell (.Q(cell_q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));",
                  f"  assign #{Q_DELAY} Q = cell_q;",
                  "endmodule",
                  ""]
    return lines


def run(command, log, timeout, cwd):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"time-out after {timeout} s: {command[0]} (log {log})")
        except FileNotFoundError:
            raise CannotRun(f"tool not found: {command[0]}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-5:]
        raise CannotRun(f"{command[0]} exit {result.returncode} (log {log}): " + " | ".join(tail))


def simulate(design, chains, blackboxes, arguments, work):
    module = design.module
    width = len(module.bits(arguments.scan_in))
    longest = max(len(chain.flops) for chain in chains if not chain.faults)
    cycles = longest + PATTERN_BITS + 8
    generator = random.Random(arguments.pattern_seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    with open(work / "patterns.hex", "w") as handle:
        for cycle in range(cycles):
            word = 0
            for bit in range(width):
                word |= patterns[bit][cycle] << bit
            handle.write(f"{word:x}\n")
    clocks = [clock for clock in arguments.clocks if clock in module.directions]
    if not clocks:
        raise CannotRun(f"none of the clocks {', '.join(arguments.clocks)} is a port of {module.name}")
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(design, chains, blackboxes, arguments.scan_in, arguments.scan_out,
                               clocks, cycles, "patterns.hex", "scan_out.txt"))

    models = [str(path) for path in CELL_MODELS]
    if any(kind == "sram" for _, kind, _ in design.instances.values()):
        models += [str(path) for path in SRAM_MODELS]
    # The clock tree has no delay here, so a flop behind more buffers or a clock gate
    # would take the new value of the flop before it. A Q delay on every flop settles it.
    netlist = work / "netlist.v"
    delayed_netlist(arguments.netlist, netlist, {cell for cell, _, _ in module.instances if SCAN_FLOP.match(cell)})
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    started = time.monotonic()
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
         "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
         "--Mdir", str(objects), "--top-module", "scan_shift_tb", "-o", "scan_shift",
         *models, str(netlist), str(bench)],
        work / "build.log", BUILD_TIMEOUT, work)
    build_time = time.monotonic() - started

    started = time.monotonic()
    streams = {}
    for seed in SEEDS:
        output = work / "scan_out.txt"
        output.unlink(missing_ok=True)
        run([str(objects / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
            work / f"run_{seed}.log", RUN_TIMEOUT, work)
        samples = output.read_text().split()
        if len(samples) != cycles:
            raise CannotRun(f"simulation with seed {seed} wrote {len(samples)} of {cycles} samples")
        streams[seed] = [[int(sample[width - 1 - bit]) if sample[width - 1 - bit] in "01" else None
                          for sample in samples] for bit in range(width)]
    run_time = time.monotonic() - started

    for chain in chains:
        if chain.faults:
            continue
        bit = chain.index
        pattern = patterns[bit]
        for seed, stream in streams.items():
            observed = stream[bit]
            flip = chain.inversions % 2
            measured = None
            for lag in range(0, cycles - PATTERN_BITS + 1):
                if all(observed[k] is not None and observed[k] == pattern[k - lag] ^ flip for k in range(lag, cycles)):
                    measured = lag
                    break
            chain.measured[seed] = measured
    return cycles, build_time, run_time


def check(arguments):
    started = time.monotonic()
    library = Library()
    modules = read_verilog(arguments.netlist)
    blackboxes = {}
    for path in arguments.blackbox:
        for name, box in read_verilog(path).items():
            blackboxes[name] = box
    top = arguments.top or next(iter(modules))
    if top not in modules:
        raise CannotRun(f"no module {top} in {arguments.netlist}")
    for name in modules:
        if name != top and name not in blackboxes:
            raise CannotRun(f"{arguments.netlist} holds module {name} besides {top}; the check reads flat netlists")
    design = Design(modules[top], library, {name: box for name, box in blackboxes.items() if name != top})
    module = design.module
    for port in (arguments.scan_in, arguments.scan_out, arguments.scan_enable):
        if port not in module.directions:
            raise CannotRun(f"{module.name} has no port {port}")
    chains, unchained, plain, flop_count = trace(design, arguments.scan_in, arguments.scan_out, arguments.scan_enable,
                                                     arguments.clocks)
    trace_time = time.monotonic() - started

    work = Path(arguments.work or ROOT / "build" / "scanchk" / f"scan_{Path(arguments.netlist).stem}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    simulated = not arguments.no_simulation and any(not chain.faults for chain in chains)
    cycles = build_time = run_time = 0
    if simulated:
        cycles, build_time, run_time = simulate(design, chains, design.blackboxes, arguments, work)

    passed = failed = 0
    for chain in chains:
        clock = ", ".join(sorted(chain.clocks)) or "no clock"
        where = f" through {chain.through}" if chain.through else ""
        faults = list(chain.faults)
        for seed, measured in chain.measured.items():
            if measured is None:
                faults.append(f"seed {seed}: pattern not seen at {chain.scan_out} (mismatch or unknown)")
            elif measured != len(chain.flops):
                faults.append(f"seed {seed}: pattern out after {measured} shifts, traced {len(chain.flops)}")
        shifted = ", not simulated" if not chain.measured else "" if faults else f", shifted {len(chain.flops)}"
        status = "FAIL" if faults else "pass"
        print(f"{status:4}  chain {chain.index:2}  {chain.scan_in} -> {chain.scan_out}{where}: "
              f"{len(chain.flops)} flops, {clock}{shifted}"
              + (f", {chain.inversions} inversions" if chain.inversions else ""))
        for fault in faults[:8]:
            print(f"        {fault}")
        if len(faults) > 8:
            print(f"        and {len(faults) - 8} more")
        passed += not faults
        failed += bool(faults)

    coverage_faults = [f"{name} is on no chain" for name in unchained] + \
                      [f"{name} is not a scan flop" for name in plain] + design.problems
    status = "FAIL" if coverage_faults else "pass"
    print(f"{status:4}  coverage: {flop_count - len(unchained)} of {flop_count} scan flops on chains, "
          f"{len(plain)} other flops or latches")
    for fault in coverage_faults[:8]:
        print(f"        {fault}")
    if len(coverage_faults) > 8:
        print(f"        and {len(coverage_faults) - 8} more")
    passed += not coverage_faults
    failed += bool(coverage_faults)
    print(f"time: trace {trace_time:.0f} s, build {build_time:.0f} s, "
          f"simulation {run_time:.0f} s for {cycles} cycles and {len(SEEDS)} seeds")
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="Verilog whose modules are black boxes, scan_in wired to scan_out")
    parser.add_argument("--scan-in", dest="scan_in", default="scan_in")
    parser.add_argument("--scan-out", dest="scan_out", default="scan_out")
    parser.add_argument("--scan-enable", dest="scan_enable", default="scan_en")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "hclk"])
    parser.add_argument("--pattern-seed", type=int, default=2024)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work")
    parser.add_argument("--no-simulation", action="store_true")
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
    print(f"scan: {passed} passed, {failed} failed")
    sys.stdout = original
    if arguments.expect_fail is not None:
        caught = failed > 0 and arguments.expect_fail in "".join(report)
        print(f"expected failure {'seen' if caught else 'NOT seen'}: {arguments.expect_fail}")
        return 0 if caught else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
