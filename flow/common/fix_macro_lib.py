#!/usr/bin/env python3
"""Writes a run-time copy of a macro's Liberty with unusable pin capacitance limits raised to its tables' range.

The IHP SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, below any input it could drive, while the pin's
delay tables reach 0.064 pF, and the resizer refuses such a pin (RSZ-0169).
"""
import re
import sys

FLOOR_PF = 0.001
LIMIT = re.compile(r'(max_capacitance\s*:\s*)"?([0-9.eE+-]+)"?')
NEXT_BUS = re.compile(r'\bbus\s*\(')
DELAY_TABLE = re.compile(r'\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*?index_2\s*\(\s*"([^"]*)"', re.S)


def main():
    source, target = sys.argv[1], sys.argv[2]

    # each limit under 1 fF takes the largest load index of the delay tables that follow it, up to the next bus
    text = open(source).read()
    pieces = []
    position = 0
    changed = []
    for match in LIMIT.finditer(text):
        if float(match.group(2)) >= FLOOR_PF:
            continue
        following = NEXT_BUS.search(text, match.end())
        scope = text[match.end():following.start() if following else len(text)]
        loads = [float(value) for table in DELAY_TABLE.finditer(scope) for value in table.group(2).split(',')]
        if not loads:
            sys.exit(f'{source}: no delay table after the limit at offset {match.start()}')
        pieces.append(text[position:match.start()])
        pieces.append(f'{match.group(1)}"{max(loads):g}"')
        position = match.end()
        changed.append(max(loads))
    pieces.append(text[position:])
    open(target, 'w').write(''.join(pieces))
    print(f'{target}: {len(changed)} max_capacitance limits raised to {sorted(set(changed))} pF')


if __name__ == '__main__':
    main()
