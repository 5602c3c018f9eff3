#!/usr/bin/env python3

import argparse
import importlib.util
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
spec = importlib.util.spec_from_file_location("scan_shift_top", os.path.join(ROOT, "scripts", "scan_shift_top.py"))
scan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan)


def statement_span(text, instance):
    plain = instance.lstrip("\\")
    pattern = r"(?:\\%s\s|(?<![\w$\\])%s\s*)\s*\(" % (re.escape(plain), re.escape(plain))
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"instance {instance} not found")
    return match.start(), text.index(";", match.start())


def pin_span(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.compile(r"\.%s\s*\(\s*(.*?)\s*\)\s*[,)]" % pin, re.S).search(text, start, end)
    if not match:
        sys.exit(f"{instance} has no pin {pin}")
    return match.start(1), match.end(1)


def set_pin(text, instance, pin, connection):
    start, end = pin_span(text, instance, pin)
    return text[:start] + connection + " " + text[end:]


def get_pin(text, instance, pin):
    start, end = pin_span(text, instance, pin)
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the top netlist with one scan fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--fault", required=True, choices=["swap", "cross", "scan-enable", "clock"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = scan.Parser(args.part_netlist).modules()
    modules.update(scan.Parser(args.netlist).modules())
    design = scan.Design(modules, "ase_top")
    ends = {design.find(f"scan_out[{chain}]"): f"scan_out[{chain}]" for chain in range(scan.CHAINS)}
    text = open(args.netlist).read()

    # the scan inputs of two neighbours on chain 2 exchanged, which leaves the first feeding itself
    if args.fault == "swap":
        registers, _, _ = scan.trace_chain(design, 2, ends)
        first, second = (design.cells[index][1] for index in registers[100:102])
        first_input = get_pin(text, first, "SCD")
        second_input = get_pin(text, second, "SCD")
        text = set_pin(text, first, "SCD", second_input)
        text = set_pin(text, second, "SCD", first_input)
        print(f"{first} and {second} exchange their scan inputs")

    # chains 1 and 2 exchanged at the scan inputs of u_part1
    if args.fault == "cross":
        start, end = pin_span(text, "u_part1", "scan_in")
        items = []
        for token in scan.TOKEN.findall(text[start:end].strip("{}")):
            if token == ",":
                items.append("")
            elif items:
                items[-1] += token + " "
            else:
                items.append(token + " ")
        if len(items) != scan.PART_CHAINS:
            sys.exit(f"u_part1.scan_in is connected as {text[start:end]}")
        items[1], items[2] = items[2], items[1]
        text = text[:start] + "{" + ", ".join(items) + "}" + text[end:]
        print("u_part1.scan_in[1] and [2] exchanged")

    # one register of chain 3 that never shifts
    if args.fault == "scan-enable":
        registers, _, _ = scan.trace_chain(design, 3, ends)
        victim = design.cells[registers[50]][1]
        text = set_pin(text, victim, "SCE", "1'b0")
        print(f"{victim} has its scan enable tied low")

    # a register port register moved to the core clock
    if args.fault == "clock":
        core_registers, _, _ = scan.trace_chain(design, 0, ends)
        registers, _, _ = scan.trace_chain(design, 4, ends)
        victim = design.cells[registers[10]][1]
        text = set_pin(text, victim, "CLK", get_pin(text, design.cells[core_registers[0]][1], "CLK"))
        print(f"{victim} is clocked by the core clock")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
