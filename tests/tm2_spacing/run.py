#!/usr/bin/env python3
"""Runs scripts/check_tm2_spacing.py on small layouts written here, and exits 1 if any outcome differs.

The GDS cases are drawn with the KLayout module and the database cases by make_odb.py under OpenROAD, all into
build/layout_checks/tm2_spacing (or the folder given).
"""
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / 'scripts' / 'check_tm2_spacing.py'
OPENROAD = os.environ.get('OPENROAD', 'openroad')
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
METAL1 = (8, 0)

LOWER = (0, 0, 60, 8)
RING = [(0, 0, 200, 8), (0, 192, 200, 200), (0, 0, 8, 200), (192, 0, 200, 200)]

# name, TopMetal2 boxes in um, other layers, expected exit status, expected lines
CASES = [
    ('wide_gap_4', [LOWER, (0, 12, 60, 20)], {}, 1,
     ['violation  gap 4.000 um over 60.000 um, space (0.000, 8.000) to (60.000, 12.000)',
      'TM2.bR FAIL: 1 violations']),
    ('wide_gap_6', [LOWER, (0, 14, 60, 22)], {}, 0,
     ['1 side by side for over 50.0 um (closest 6.000 um)', 'TM2.bR PASS']),
    ('wide_gap_5', [LOWER, (0, 13, 60, 21)], {}, 0, ['(closest 5.000 um)', 'TM2.bR PASS']),
    ('width_5', [(0, 0, 100, 5), (0, 9, 100, 14)], {}, 0, ['merged     2 shapes, 0 wider', 'TM2.bR PASS']),
    ('one_wide', [LOWER, (0, 12, 60, 14)], {}, 1, ['violation  gap 4.000 um over 60.000 um']),
    ('run_50', [LOWER, (10, 12, 70, 20)], {}, 0, ['0 side by side', 'TM2.bR PASS']),
    ('vertical_gap_4', [(0, 0, 8, 60), (12, 0, 20, 60)], {}, 1,
     ['violation  gap 4.000 um over 60.000 um, space (8.000, 0.000) to (12.000, 60.000)']),
    ('ring_and_strap', RING + [(20, 12, 180, 20)], {}, 1,
     ['violation  gap 4.000 um over 160.000 um, space (20.000, 8.000) to (180.000, 12.000)',
      'TM2.bR FAIL: 1 violations']),
    ('notch', [(0, 0, 80, 8), (0, 11, 80, 19), (80, 0, 90, 19)], {}, 1,
     ['merged     1 shapes', 'violation  gap 3.000 um over 80.000 um']),
    ('inductor', [LOWER, (0, 12, 60, 20)], {INDUCTOR: [(-10, -10, 70, 30)]}, 0, ['TM2.bR PASS']),
    ('no_topmetal2', [], {METAL1: [LOWER]}, 1, ['TM2.bR FAIL: no TopMetal2 shapes']),
]

ODB_CASES = [
    ('odb_gap_4', 4.0, 1, ['2 supply wires', 'violation  gap 4.000 um over 60.000 um']),
    ('odb_gap_6', 6.0, 0, ['2 supply wires', 'TM2.bR PASS']),
]


def write_gds(path, boxes, others):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('case')
    for (layer, datatype), layer_boxes in [(TOPMETAL2, boxes)] + list(others.items()):
        index = layout.layer(layer, datatype)
        for box in layer_boxes:
            top.shapes(index).insert(kdb.DBox(*box))
    layout.write(str(path))


def judge(name, command, expected_status, expected_lines):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    missing = [line for line in expected_lines if line not in result.stdout]
    good = result.returncode == expected_status and not missing
    print(f'{"ok  " if good else "FAIL"}  {name:16s} exit {result.returncode}, expected {expected_status}')
    if not good:
        print(result.stdout + result.stderr)
        for line in missing:
            print(f'      missing: {line}')
    return good


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / 'build' / 'layout_checks' / 'tm2_spacing'
    out.mkdir(parents=True, exist_ok=True)
    results = []

    for name, boxes, others, status, lines in CASES:
        path = out / f'{name}.gds'
        write_gds(path, boxes, others)
        results.append(judge(name, [sys.executable, str(CHECK), str(path)], status, lines))

    for name, gap, status, lines in ODB_CASES:
        path = out / f'{name}.odb'
        build = subprocess.run([OPENROAD, '-python', '-no_splash', '-exit',
                                str(ROOT / 'tests' / 'tm2_spacing' / 'make_odb.py'), str(path), str(gap)],
                               capture_output=True, text=True)
        if build.returncode != 0 or not path.is_file():
            print(f'FAIL  {name:16s} database not written\n{build.stdout}{build.stderr}')
            results.append(False)
            continue
        command = [OPENROAD, '-python', '-no_splash', '-exit', str(CHECK), str(path)]
        results.append(judge(name, command, status, lines))

    failed = results.count(False)
    print(f'TM2 SPACING TESTS {"FAIL" if failed else "PASS"}: {len(results) - failed} of {len(results)} as expected')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
