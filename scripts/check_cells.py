#!/usr/bin/env python3
"""Holds a gate-level netlist to the cell lists in flow/common."""
import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LISTS = ('dont_use', 'clock_tree', 'clock_gate', 'hold', 'tie')


def read_list(name):
    patterns = []
    for line in (ROOT / 'flow' / 'common' / f'{name}.list').read_text().splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            patterns.append(line.split()[0])
    return patterns


def on_list(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open(path, errors='replace'):
            line = line.split('/*')[0]
            opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if opened:
                kind, name = opened.groups()
                if kind == 'cell':
                    cell = cells.setdefault(name, Cell(name))
                    cell_depth = depth
                elif kind == 'pin' and cell is not None:
                    pin = name
                    pin_depth = depth
                elif kind in ('ff', 'latch', 'statetable') and cell is not None:
                    cell.sequential = True
            elif cell is not None:
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute:
                    key, value = attribute.groups()
                    if key == 'clock_gating_integrated_cell':
                        cell.clock_gate = True
                    elif key == 'direction' and pin is not None:
                        if value == 'input':
                            cell.inputs.add(pin)
                        elif value == 'output':
                            cell.outputs.setdefault(pin, '')
                    elif key == 'function' and pin is not None:
                        cell.outputs[pin] = value.strip()
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return [token[1:] if token.startswith('\\') else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.assigns = []
        self.instances = []


def parse_range(stream, position):
    """Reads [msb:lsb] at position; returns (bits, next position)."""
    if stream[position] != '[':
        return None, position
    end = stream.index(']', position)
    inner = stream[position + 1:end]
    if ':' in inner:
        split = inner.index(':')
        msb, lsb = int(''.join(inner[:split])), int(''.join(inner[split + 1:]))
    else:
        msb = lsb = int(''.join(inner))
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step)), end + 1


def parse_netlist(text):
    stream = tokens(text)
    modules = {}
    position = 0
    module = None
    while position < len(stream):
        token = stream[position]
        if token == 'module':
            module = Module(stream[position + 1])
            modules[module.name] = module
            position = stream.index(';', position) + 1
        elif token == 'endmodule':
            module = None
            position += 1
        elif token in ('input', 'output', 'inout', 'wire', 'reg', 'tri'):
            end = stream.index(';', position)
            bits, cursor = parse_range(stream, position + 1)
            for name in stream[cursor:end]:
                if name != ',':
                    module.widths[name] = bits
                    if token in ('input', 'output', 'inout'):
                        module.ports.append(name)
            position = end + 1
        elif token == 'assign':
            end = stream.index(';', position)
            equals = stream.index('=', position)
            module.assigns.append((stream[position + 1:equals], stream[equals + 1:end]))
            position = end + 1
        elif module is not None and re.match(r'[A-Za-z_]', token):
            cursor = position + 1
            if stream[cursor] == '#':
                depth = 0
                cursor += 1
                while True:
                    depth += {'(': 1, ')': -1}.get(stream[cursor], 0)
                    cursor += 1
                    if depth == 0:
                        break
            name = stream[cursor]
            cursor += 1
            if stream[cursor] == '[':
                _, cursor = parse_range(stream, cursor)
            connections = {}
            depth = 0
            pin = None
            expression = []
            while True:
                item = stream[cursor]
                if item == '(':
                    depth += 1
                    if depth == 2:
                        expression = []
                        cursor += 1
                        continue
                elif item == ')':
                    depth -= 1
                    if depth == 1:
                        connections[pin] = expression
                        cursor += 1
                        continue
                    if depth == 0:
                        break
                if depth == 1 and item == '.':
                    pin = stream[cursor + 1]
                    cursor += 2
                    continue
                if depth >= 2:
                    expression.append(item)
                cursor += 1
            module.instances.append((token, name, connections))
            position = stream.index(';', cursor) + 1
        else:
            position += 1
    return modules


def expression_bits(expression, module, prefix):
    """Expands a Verilog expression into one net name (or None for a constant) per bit, most significant first."""
    bits = []
    position = 0
    items = [item for item in expression if item not in ('{', '}')]
    while position < len(items):
        item = items[position]
        if item == ',':
            position += 1
            continue
        constant = re.match(r"(\d+)'[sS]?[bBhHdDoO]", item)
        if constant:
            bits.extend([None] * int(constant.group(1)))
            position += 1
            continue
        if re.match(r'\d+$', item):
            bits.append(None)
            position += 1
            continue
        selected, after = parse_range(items, position + 1) if position + 1 < len(items) else (None, position + 1)
        if selected is None:
            width = module.widths.get(item)
            names = [f'{prefix}{item}'] if width is None else [f'{prefix}{item}[{index}]' for index in width]
        else:
            names = [f'{prefix}{item}[{index}]' for index in selected]
        bits.extend(names)
        position = after
    return bits


class Netlist:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.instances = []
        self.flatten(modules[top], '', {})

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        if first is None or second is None:
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, module, prefix, bound):
        def local(name):
            return bound.get(name, name)

        for left, right in module.assigns:
            for target, source in zip(expression_bits(left, module, prefix), expression_bits(right, module, prefix)):
                self.join(local(target), local(source) if source else None)
        for master, name, connections in module.instances:
            path = f'{prefix}{name}'
            child = self.modules.get(master)
            if child is None:
                pins = {}
                for pin, expression in connections.items():
                    nets = [local(net) if net else None for net in expression_bits(expression, module, prefix)]
                    pins[pin] = nets[0] if len(nets) == 1 else nets
                self.instances.append((master, path, pins))
                continue
            child_bound = {}
            for pin, expression in connections.items():
                outer = [local(net) if net else None for net in expression_bits(expression, module, prefix)]
                inner = expression_bits([pin], child, f'{path}/')
                for inner_net, outer_net in zip(inner, outer):
                    if outer_net is not None:
                        child_bound[inner_net] = outer_net
            self.flatten(child, f'{path}/', child_bound)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('--top')
    parser.add_argument('--clock', action='append', default=None)
    parser.add_argument('--liberty', action='append', default=None)
    options = parser.parse_args()

    platform = Path(os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/ihp-sg13g2'))
    libraries = options.liberty or [platform / 'lib' / 'sg13g2_stdcell_typ_1p20V_25C.lib']
    cells = read_liberty(libraries)
    lists = {name: read_list(name) for name in LISTS}

    modules = parse_netlist(Path(options.netlist).read_text())
    instantiated = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in instantiated]
    top = options.top or (tops[0] if len(tops) == 1 else None)
    if top is None:
        sys.exit(f'{options.netlist}: name the top module, candidates {tops}')
    netlist = Netlist(modules, top)
    clocks = options.clock or [port for port in ('clk', 'reg_clk') if port in modules[top].widths]

    loads = {}
    for master, path, pins in netlist.instances:
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell and pin in cell.inputs and isinstance(net, str):
                loads.setdefault(netlist.find(net), []).append((master, path, pins))

    # clock-tree cells are the combinational cells reached from a clock port
    roles = {}
    frontier = [netlist.find(clock) for clock in clocks]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for master, path, pins in loads.get(net, []):
            cell = cells[master]
            if cell.clock_gate:
                roles[path] = ('clock_gate', master)
            elif cell.sequential or not cell.outputs:
                # registers end the tree, and a cell with no output (an antenna diode) is a load on it
                continue
            else:
                roles[path] = ('clock_tree', master)
            for pin in cell.outputs:
                output = pins.get(pin)
                if isinstance(output, str) and netlist.find(output) not in seen:
                    seen.add(netlist.find(output))
                    frontier.append(netlist.find(output))

    failures = []
    counts = {name: 0 for name in LISTS}
    for master, path, pins in netlist.instances:
        cell = cells.get(master)
        leaf = path.split('/')[-1]
        if on_list(master, lists['dont_use']):
            failures.append(f'{path}: {master} is on the don\'t-use list')
            counts['dont_use'] += 1
        if cell is None:
            continue
        # a hold cell is a delay cell, or a buffer that hold repair named holdN
        role = roles.get(path, (None,))[0]
        if cell.clock_gate:
            role = 'clock_gate'
        elif not cell.inputs and cell.outputs:
            role = 'tie'
        elif 'dlygate' in master or (re.fullmatch(r'hold\d+', leaf) and len(cell.inputs) == 1):
            role = 'hold'
        if role is None:
            continue
        counts[role] += 1
        if not on_list(master, lists[role]):
            failures.append(f'{path}: {master} serves as a {role.replace("_", " ")} cell but is not on {role}.list')

    print(f'{options.netlist}: {len(netlist.instances)} cells, clock tree {counts["clock_tree"]}, '
          f'clock gates {counts["clock_gate"]}, hold {counts["hold"]}, ties {counts["tie"]}')
    for failure in failures[:50]:
        print(f'FAIL {failure}')
    if failures:
        print(f'check_cells: {len(failures)} failures')
        return 1
    print('check_cells: pass')
    return 0


if __name__ == '__main__':
    sys.exit(main())
