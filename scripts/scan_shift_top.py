#!/usr/bin/env python3

import argparse
import importlib.util
import os
import random
import re
import shutil
import subprocess
import time
from collections import defaultdict

spec = importlib.util.spec_from_file_location(
    "scan_shift_part", os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_part.py"))
part_script = importlib.util.module_from_spec(spec)
spec.loader.exec_module(part_script)
fail = part_script.fail
pass_pins = part_script.pass_pins

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
CHAINS = 5
PART_CHAINS = 4
SHIFT_PERIOD = 40
PATTERN_BITS = 256

# joins an instance path to a net or cell name inside it, and cannot occur in a Verilog name
SEPARATOR = " "

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])\s*(\S+)", token)
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        text = format(int(digits), "b")
    else:
        bits_per_digit = {"b": 1, "o": 3, "h": 4}[base]
        text = ""
        for digit in digits:
            if digit in "xz?":
                text += digit.replace("?", "z") * bits_per_digit
            else:
                text += format(int(digit, 16), "b").zfill(bits_per_digit)
    text = text[-width:].rjust(width, "x" if text[0] in "xz" else "0")
    return ["'" + bit for bit in text]


class Parser:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.path}: expected {expected or 'a token'} but found {token} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            token = token[1:]
            if not PLAIN_NAME.fullmatch(token):
                return "\\" + token
        return token

    def number(self):
        return int(self.take())

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.peek()
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token.lstrip("\\"))
            self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in DECLARATIONS:
                span = None
                if self.peek() == "[":
                    self.take("[")
                    msb = self.number()
                    self.take(":")
                    lsb = self.number()
                    self.take("]")
                    span = (msb, lsb)
                while True:
                    name = self.name()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    fail(f"{self.path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns += zip(target, source)
            else:
                instance = self.name()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    if self.peek() != ".":
                        fail(f"{self.path}: {instance} in {module.name} connects its pins by position")
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((keyword.lstrip("\\"), instance, pins))
        self.take("endmodule")
        return module

    def modules(self):
        found = {}
        while self.peek() is not None:
            module = self.module()
            found[module.name] = module
        return found


class Design:
    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        self.origins = []
        self.walk(modules, modules[top], "")
        self.cells = [(cell, name, {pin: self.find(net) for pin, net in pins.items()})
                      for cell, name, pins in self.cells]
        self.loads = defaultdict(list)
        for index, (cell, name, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                self.loads[net].append((index, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def walk(self, modules, module, prefix):
        def local(bit):
            return bit if bit.startswith("'") else prefix + bit

        for first, second in module.assigns:
            self.union(local(first), local(second))
        for cell, name, pins in module.instances:
            if cell in modules:
                inner = modules[cell]
                inner_prefix = f"{prefix}{name}{SEPARATOR}"
                for pin, bits in pins.items():
                    if pin not in inner.directions:
                        fail(f"{prefix}{name} connects {pin}, which {cell} does not have")
                    port_bits = inner.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        fail(f"{prefix}{name}.{pin} connects {len(bits)} bits to a {len(port_bits)}-bit port")
                    for outer, port_bit in zip(bits, port_bits):
                        self.union(local(outer), inner_prefix + port_bit)
                self.walk(modules, inner, inner_prefix)
                continue
            scalar = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    scalar[pin] = local(bits[0])
            self.cells.append((cell, prefix + name, scalar))
            self.origins.append((module.name, name))


def is_register(pins):
    return "SCD" in pins and "Q" in pins


def owner(name):
    return name.split(SEPARATOR)[0] if SEPARATOR in name else "top"


def trace_chain(design, chain, ends):
    # the next scan registers or chain ends, reached through buffers, delay cells and inverters only
    def next_stops(net, route, inverted, depth=0):
        stops = []
        if net in ends:
            stops.append((ends[net], None, route + [net], inverted))
        for index, pin in design.loads[net]:
            cell, name, pins = design.cells[index]
            passing = pass_pins(cell)
            if pin == "SCD" and is_register(pins):
                stops.append((index, pins["Q"], route + [net], inverted))
            elif depth >= 50:
                continue
            elif passing and pin == passing[0] and passing[1] in pins:
                stops += next_stops(pins[passing[1]], route + [net], inverted, depth + 1)
            elif cell.startswith("sg13g2_inv_") and pin == "A" and "Y" in pins:
                stops += next_stops(pins["Y"], route + [net], not inverted, depth + 1)
        return stops

    registers = []
    seen = set()
    nets = []
    inversions = 0
    net = design.find(f"scan_in[{chain}]")
    while True:
        stops = next_stops(net, [], False)
        if len(stops) != 1:
            where = design.cells[registers[-1]][1] if registers else f"scan_in[{chain}]"
            fail(f"chain {chain} {'splits' if stops else 'ends'} after {len(registers)} registers, at {where}"
                 f" ({len(stops)} ways on)")
        stop, net, route, inverted = stops[0]
        nets += route
        inversions += inverted
        if isinstance(stop, str):
            if stop != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {stop} after {len(registers)} registers")
            return registers, set(nets), inversions % 2 == 1
        if stop in seen:
            fail(f"chain {chain} loops at {design.cells[stop][1]}")
        seen.add(stop)
        registers.append(stop)


def check_order(design, chain, registers, nets):
    owners = [owner(design.cells[index][1]) for index in registers]
    segments = []
    for name in owners:
        if not segments or segments[-1][0] != name:
            segments.append([name, 0])
        segments[-1][1] += 1
    expected = ["top"] + (PARTITIONS if chain < PART_CHAINS else [])
    if [name for name, _ in segments] != expected:
        order = " ".join(f"{name}({count})" for name, count in segments)
        fail(f"chain {chain} runs through {order}, not {' '.join(expected)}")
    if chain < PART_CHAINS:
        for name in PARTITIONS:
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                if design.find(f"{name}{SEPARATOR}{port}") not in nets:
                    fail(f"chain {chain} passes {name} without its port {port}")
    return segments


def stand_in_modules(modules, known_cells):
    widths = defaultdict(dict)
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell in modules or cell in known_cells:
                continue
            for pin, bits in pins.items():
                widths[cell][pin] = max(widths[cell].get(pin, 1), len(bits))
    text = ""
    for cell, pins in sorted(widths.items()):
        if not cell.startswith("RM_IHPSG13_"):
            fail(f"no model for cell {cell}")
        text += f"\nmodule {cell}({', '.join(sorted(pins))});\n"
        for pin, width in sorted(pins.items()):
            direction = "output" if pin.endswith("DOUT") else "input"
            span = f" [{width - 1}:0]" if width > 1 else ""
            text += f"  {direction}{span} {pin};\n"
        text += "endmodule\n"
    return text, sorted(widths)


def cell_directions(models):
    directions = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", models, re.M | re.S):
        directions[name] = {}
        for kind, pins in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, re.M):
            for pin in pins.split(","):
                directions[name][pin.strip()] = kind
    return directions


def net_drivers(design, directions):
    drivers = defaultdict(list)
    for index, (cell, name, pins) in enumerate(design.cells):
        if cell not in directions:
            fail(f"no model for cell {cell} ({name})")
        for pin, net in pins.items():
            if directions[cell].get(pin) == "output":
                drivers[net].append(index)
    return drivers


def check_clocks(design, drivers, chain, registers):
    # Both clocks run in phase in the simulation, so a register on the wrong clock would still shift there.
    ports = {design.find("clk"): ("clk", False), design.find("reg_clk"): ("reg_clk", False)}
    known = {}

    def source(net):
        route = []
        while net not in ports and net not in known and len(drivers[net]) == 1 and len(route) < 100:
            cell, name, pins = design.cells[drivers[net][0]]
            if cell == "sg13g2_slgcp_1":
                step = (pins.get("CLK"), False)
            elif pass_pins(cell):
                step = (pins.get(pass_pins(cell)[0]), False)
            elif cell.startswith("sg13g2_inv_"):
                step = (pins.get("A"), True)
            else:
                break
            route.append((net, step[1]))
            net = step[0]
        found = ports.get(net, known.get(net))
        for passed, inverting in reversed(route):
            if found:
                found = (found[0], found[1] != inverting)
            known[passed] = found
        return found

    expected = ("reg_clk" if chain == PART_CHAINS else "clk", False)
    for index in registers:
        cell, name, pins = design.cells[index]
        found = source(pins.get("CLK"))
        if found != expected:
            where = "no clock port" if not found else f"{'the inverse of ' if found[1] else ''}{found[0]}"
            fail(f"chain {chain} register {name} is clocked from {where}, not {expected[0]}")


def shift_cone(design, directions, drivers):
    # Every cell that can change a shift: the scan registers and clock gates, and whatever drives their scan,
    # clock and reset pins or a scan output. Data inputs are left out, because scan_en selects the scan input.
    kept = set()
    pending = [design.find(f"scan_out[{chain}]") for chain in range(CHAINS)]
    for index, (cell, name, pins) in enumerate(design.cells):
        if is_register(pins) or cell == "sg13g2_slgcp_1":
            kept.add(index)
            pending += [net for pin, net in pins.items()
                        if directions[cell].get(pin) == "input" and pin not in ("D", "GATE")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for index in drivers[net]:
            cell, name, pins = design.cells[index]
            if index in kept or cell.startswith("RM_IHPSG13_"):
                continue
            kept.add(index)
            pending += [net for pin, net in pins.items() if directions[cell].get(pin) == "input"]
    return {design.origins[index] for index in kept}


def verilog_name(bit, module):
    if bit.startswith("'"):
        return "1'b" + bit[1:]
    if bit.startswith("\\"):
        return bit + " "
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match.group(1) in module.ranges:
        return f"\\{match.group(1)} [{match.group(2)}]"
    return f"\\{bit} "


def write_reduced(path, modules, kept):
    with open(path, "w") as file:
        for module in modules.values():
            nets = set()
            statements = []
            for first, second in module.assigns:
                nets.update((first, second))
                statements.append(f"  assign {verilog_name(first, module)} = {verilog_name(second, module)};")
            for cell, name, pins in module.instances:
                if cell not in modules and (module.name, name) not in kept:
                    continue
                connections = []
                for pin, bits in pins.items():
                    nets.update(bits)
                    names = [verilog_name(bit, module) for bit in bits]
                    connections.append(f".{pin}({names[0] if len(names) == 1 else '{' + ', '.join(names) + '}'})")
                statements.append(f"  {cell} {verilog_name(name, Module(''))} ({', '.join(connections)});")

            file.write(f"module {module.name} ({', '.join(module.ports)});\n")
            vectors = set()
            for net in sorted(nets):
                match = re.fullmatch(r"(.+)\[(\d+)\]", net)
                if match and match.group(1) in module.ranges:
                    vectors.add(match.group(1))
                elif not net.startswith("'") and net.lstrip("\\") not in module.directions:
                    file.write(f"  wire {verilog_name(net, module)};\n")
            for name in sorted(vectors | set(module.directions)):
                kind = module.directions.get(name, "wire")
                span = "[%d:%d] " % module.ranges[name] if name in module.ranges else ""
                file.write(f"  {kind} {span}\\{name} ;\n")
            file.write("\n".join(statements) + "\nendmodule\n\n")


def write_testbench(path, top, lengths, inverting, stream_file, cycles):
    connections = []
    for port in top.ports:
        if port in ("clk", "reg_clk", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("rst_n", "reg_rst_n", "scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif top.directions.get(port) == "input":
            connections.append(f".{port}({len(top.bits(port))}'d0)")
        else:
            connections.append(f".{port}()")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_top_tb;",
        "  reg clk = 0;",
        "  reg reg_clk = 0;",
        f"  reg [{CHAINS - 1}:0] scan_in = 0;",
        f"  wire [{CHAINS - 1}:0] scan_out;",
        f"  reg [{CHAINS - 1}:0] stream [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer errors = 0;",
        "  integer compared = 0;",
        "  ase_top dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        f"  always #{SHIFT_PERIOD // 2} begin",
        "    clk = ~clk;",
        "    reg_clk = ~reg_clk;",
        "  end",
        "",
        "  initial begin",
        f'    $readmemb("{stream_file}", stream);',
        "    #5;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stream[cycle];",
        "      #10;",
    ]
    for chain, length in enumerate(lengths):
        expected = f"{'~' if inverting[chain] else ''}stream[cycle - {length}][{chain}]"
        lines += [
            f"      if (cycle >= {length}) begin",
            "        compared = compared + 1;",
            f"        if (scan_out[{chain}] !== {expected}) begin",
            "          errors = errors + 1;",
            "          if (errors <= 20)",
            f'            $display("MISMATCH chain {chain} cycle %0d out %b expected %b", cycle, scan_out[{chain}],'
            f" {expected});",
            "        end",
            "      end",
        ]
    lines += [
        f"      #{SHIFT_PERIOD - 10};",
        "    end",
        '    $display("COMPARED %0d ERRORS %0d", compared, errors);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def shift_streams(cycles, seed):
    # Two patterns follow each other into every chain, 0011 repeated and then random bits, so that every register
    # takes both values and both transitions. A chain shorter than the longest takes further random bits.
    generator = random.Random(seed)
    streams = []
    for _ in range(CHAINS):
        bits = [0, 0, 1, 1] * (PATTERN_BITS // 4)
        bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
        streams.append(bits)
    return streams


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of ase_top.")
    parser.add_argument("--netlist", required=True, help="netlist of ase_top")
    parser.add_argument("--part-netlist", required=True, help="netlist of ase_part")
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", default=f"{part_script.PLATFORM_DIR}/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole-netlist", action="store_true", help="simulate every cell, not only the shift cone")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    for path in (args.netlist, args.part_netlist, args.liberty):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # netlists
    modules = Parser(args.part_netlist).modules()
    if "ase_part" not in modules:
        fail(f"{args.part_netlist} holds no module ase_part")
    top_modules = Parser(args.netlist).modules()
    if "ase_top" not in top_modules:
        fail(f"{args.netlist} holds no module ase_top")
    for name in top_modules:
        if name in modules:
            fail(f"module {name} is in both netlists")
    modules.update(top_modules)
    for port in ("clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in modules["ase_top"].directions:
            fail(f"ase_top has no port {port}")
    if len(modules["ase_top"].bits("scan_in")) != CHAINS:
        fail(f"ase_top has {len(modules['ase_top'].bits('scan_in'))} scan inputs, not {CHAINS}")
    instances = [name for cell, name, _ in modules["ase_top"].instances if cell == "ase_part"]
    if sorted(instances) != PARTITIONS:
        fail(f"ase_top holds the partitions {' '.join(instances) or 'none'}, not {' '.join(PARTITIONS)}")
    design = Design(modules, "ase_top")

    # Cell models from the Liberty. opt_clean drops the second state register that Yosys builds in every
    # flip-flop for its unused inverted output, which halves the simulation time.
    models = os.path.join(args.out, "cells.v")
    written = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; opt_clean; "
                              f"write_verilog -noattr {models}"], capture_output=True, text=True,
                             env=dict(os.environ, TMPDIR="/tmp"))
    if written.returncode:
        print((written.stdout + written.stderr)[-4000:])
        fail("yosys wrote no cell models")
    known = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M)) | {"sg13g2_slgcp_1"}

    # SRAMs hold no scan register, so they are stand-ins without a body. Their read data floats, which the
    # registers behind them ignore while scan_en is high.
    stand_ins, macros = stand_in_modules(modules, known)
    with open(models, "a") as file:
        file.write(part_script.CLOCK_GATE_MODEL)
        file.write(stand_ins)
    directions = cell_directions(open(models).read())
    drivers = net_drivers(design, directions)

    # chains
    ends = {design.find(f"scan_out[{chain}]"): f"scan_out[{chain}]" for chain in range(CHAINS)}
    if len(ends) != CHAINS:
        fail("two scan outputs share one net")
    lengths = []
    inverting = []
    on_chains = set()
    for chain in range(CHAINS):
        registers, nets, inverted = trace_chain(design, chain, ends)
        segments = check_order(design, chain, registers, nets)
        check_clocks(design, drivers, chain, registers)
        on_chains.update(registers)
        lengths.append(len(registers))
        inverting.append(inverted)
        print(f"chain {chain}: {len(registers)} registers ("
              + ", ".join(f"{name} {count}" for name, count in segments) + ")"
              + (", output inverted" if inverted else ""))
    registers = [index for index, (_, _, pins) in enumerate(design.cells) if is_register(pins)]
    missing = [design.cells[index][1] for index in registers if index not in on_chains]
    if missing:
        fail(f"{len(missing)} of {len(registers)} scan registers are on no chain, {missing[0]} among them")
    print(f"traced in {time.time() - started:.0f} s, every chain on its own clock")

    # Most of the simulation time goes into data logic that scan_en shuts out, so by default only the cells that
    # can change a shift are simulated.
    if args.whole_netlist:
        netlists = [args.part_netlist, args.netlist]
    else:
        kept = shift_cone(design, directions, drivers)
        netlists = [os.path.join(args.out, "shift_cone.v")]
        write_reduced(netlists[0], modules, kept)
        print(f"simulating {len(kept)} of {len(design.origins)} cell instances, those that can change a shift")

    # shift
    cycles = max(lengths) + 2 * PATTERN_BITS
    streams = shift_streams(cycles, args.seed)
    stream_file = os.path.abspath(os.path.join(args.out, "stream.mem"))
    with open(stream_file, "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    testbench = os.path.join(args.out, "scan_shift_top_tb.v")
    write_testbench(testbench, modules["ase_top"], lengths, inverting, stream_file, cycles)

    binary = os.path.join(args.out, "scan_shift_top.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_top_tb", testbench, models,
                               *netlists], capture_output=True, text=True)
    if compiled.returncode:
        print((compiled.stdout + compiled.stderr)[-4000:])
        fail("the netlists do not compile")
    print(f"compiled in {time.time() - started:.0f} s, {', '.join(macros)} as stand-ins")
    simulated = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(simulated.stdout.strip())
    match = re.search(r"COMPARED (\d+) ERRORS (\d+)", simulated.stdout)
    if simulated.returncode or not match:
        print(simulated.stderr[-4000:])
        fail("the simulation did not finish")
    expected = sum(cycles - length for length in lengths)
    if int(match.group(1)) != expected:
        fail(f"{match.group(1)} output bits compared, not {expected}")
    if int(match.group(2)):
        fail(f"{match.group(2)} of {match.group(1)} scan output bits differ from the shifted patterns")
    print(f"PASS {CHAINS} chains of {', '.join(map(str, lengths))} registers, two patterns of {PATTERN_BITS} bits "
          f"through each in {cycles} shift cycles, {match.group(1)} output bits compared, "
          f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
