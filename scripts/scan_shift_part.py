#!/usr/bin/env python3

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

# cells that pass the scan path on unchanged: input pin, output pin
PASS_CELLS = {"sg13g2_buf": ("A", "X"), "sg13g2_dlygate4sd": ("A", "X")}

# Yosys builds no model of the integrated clock gate from the Liberty, so it is written here: a latch open while
# the clock is low, holding GATE or SCE.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1(GATE, SCE, CLK, GCLK);
  input GATE, SCE, CLK;
  output GCLK;
  reg enable;
  always @(*) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+ase_part\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path} holds no module ase_part")
    instances = []
    assigns = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(.+)$", statement, re.S)
        if match:
            assigns[clean(match.group(1))] = clean(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        instances.append((match.group(1), clean(match.group(2)), pins))
    return instances, assigns


def pass_pins(cell):
    for prefix, pins in PASS_CELLS.items():
        if cell.startswith(prefix):
            return pins
    return None


def trace_chain(chain, instances, assigns):
    loads = defaultdict(list)
    for cell, name, pins in instances:
        for pin, net in pins.items():
            loads[net].append((cell, name, pin, pins))
    end_nets = {f"scan_out[{chain}]", assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")}

    # the next scan register or the chain's end, reached through buffers and delay cells only
    def next_stops(net, depth=0):
        stops = []
        if net in end_nets:
            stops.append(("end", None))
        for cell, name, pin, pins in loads[net]:
            if pin == "SCD" and "Q" in pins:
                stops.append((name, pins["Q"]))
            elif pass_pins(cell) and pin == pass_pins(cell)[0] and depth < 20:
                stops += next_stops(pins[pass_pins(cell)[1]], depth + 1)
        return stops

    registers = []
    net = f"scan_in[{chain}]"
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            fail(f"chain {chain} splits or ends at net {net} after {len(registers)} registers ({len(stops)} ways on)")
        name, net = stops[0]
        if name == "end":
            return registers
        if name in registers:
            fail(f"chain {chain} loops at {name}")
        registers.append(name)


def write_testbench(path, chains, lengths, patterns):
    cycles = max(lengths) + max(len(pattern) for pattern in patterns) + 4
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clk = 0;",
        "  reg [%d:0] scan_in = 0;" % (chains - 1),
        "  wire [%d:0] scan_out;" % (chains - 1),
        "  integer cycle;",
        "  integer errors = 0;",
        "  reg [%d:0] pattern [0:%d];" % (chains - 1, cycles - 1),
        "  ase_part dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1),",
        "    .scan_in(scan_in), .scan_out(scan_out));",
        "  always #20 clk = ~clk;",
        "  initial begin",
    ]
    for cycle in range(cycles):
        word = 0
        for chain in range(chains):
            bits = patterns[chain]
            if cycle < len(bits) and bits[cycle]:
                word |= 1 << chain
        lines.append("    pattern[%d] = %d'd%d;" % (cycle, chains, word))
    lines += [
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      scan_in = pattern[cycle];",
        "      #10;",
    ]
    for chain in range(chains):
        lines += [
            "      if (cycle >= %d && cycle < %d) begin" % (lengths[chain], lengths[chain] + len(patterns[chain])),
            "        if (scan_out[%d] !== pattern[cycle - %d][%d]) begin" % (chain, lengths[chain], chain),
            "          errors = errors + 1;",
            '          if (errors < 20) $display("MISMATCH chain %d cycle %%0d out %%b expected %%b", cycle, scan_out[%d], pattern[cycle - %d][%d]);'
            % (chain, chain, lengths[chain], chain),
            "        end",
            "      end",
        ]
    lines += [
        "      @(posedge clk);",
        "      #1;",
        "    end",
        '    $display("ERRORS %0d", errors);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of ase_part.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--liberty", default=f"{PLATFORM_DIR}/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--macro-model", nargs="+",
                        default=[f"{PLATFORM_DIR}/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                                 f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    if not os.path.exists(args.netlist):
        fail(f"{args.netlist} does not exist")
    os.makedirs(args.out, exist_ok=True)

    instances, assigns = read_netlist(args.netlist)
    registers = sum(1 for _, _, pins in instances if "SCD" in pins and "Q" in pins)
    lengths = []
    for chain in range(args.chains):
        lengths.append(len(trace_chain(chain, instances, assigns)))
        print(f"chain {chain}: {lengths[-1]} registers")
    if sum(lengths) != registers:
        fail(f"the chains hold {sum(lengths)} of {registers} scan registers")

    # every register sees both values and both transitions
    generator = random.Random(args.seed)
    patterns = []
    for length in lengths:
        bits = [0, 0, 1, 1, 0, 1, 0]
        bits += [generator.randint(0, 1) for _ in range(length + 64)]
        patterns.append(bits)

    models = os.path.join(args.out, "cells.v")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {models}"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(models, "a") as file:
        file.write(CLOCK_GATE_MODEL)
    testbench = os.path.join(args.out, "scan_shift_tb.v")
    write_testbench(testbench, args.chains, lengths, patterns)

    binary = os.path.join(args.out, "scan_shift.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", testbench, models,
                               *args.macro_model, args.netlist], capture_output=True, text=True)
    if compiled.returncode:
        print(compiled.stdout + compiled.stderr)
        fail("the netlist does not compile")
    simulated = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(simulated.stdout.strip())
    match = re.search(r"ERRORS (\d+)", simulated.stdout)
    if simulated.returncode or not match:
        fail("the simulation did not finish")
    if int(match.group(1)):
        fail(f"{match.group(1)} scan output bits differ from the shifted pattern")
    print(f"PASS {args.chains} chains of {', '.join(map(str, lengths))} registers shift {', '.join(str(len(p)) for p in patterns)} bits each")


if __name__ == "__main__":
    main()
