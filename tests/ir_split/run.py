#!/usr/bin/env python3
"""Runs scripts/ir_split.py on the report fixtures in tests/cases/ir_split, and exits 1 if any outcome differs."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / 'tests' / 'cases' / 'ir_split'
SCRIPT = ROOT / 'scripts' / 'ir_split.py'

# partition run, top run, expected exit status, expected lines
CASES = [
    ('part_good', 'top_good', 0, ['VDD             0.460    1.520    1.980  ok', 'IR SPLIT PASS']),
    ('part_good', 'top_over', 1, ['miss: VDD: top over 2.0%', 'IR SPLIT FAIL']),
    ('part_over', 'top_good', 1, ['miss: VDD: partition over 1.0%', 'IR SPLIT FAIL']),
    ('part_good', 'top_absent', 1, ['miss: top: no sign-off run', 'miss: VDD: top missing', 'IR SPLIT FAIL']),
    ('part_good', 'top_no_vss', 1, ['miss: VSS: top missing', 'IR SPLIT FAIL']),
    ('part_good', 'top_unparsable', 1, ['drop/VDD unparsable', 'miss: VDD: top missing', 'IR SPLIT FAIL']),
    ('part_good', 'top_partial', 1, ['has no ir check', 'IR SPLIT FAIL']),
    ('part_good', 'part_good', 1, ['miss: both runs are of ase_part', 'IR SPLIT FAIL']),
]


def main():
    failed = 0
    for partition, top, expected_status, expected_lines in CASES:
        command = [sys.executable, str(SCRIPT), '--partition', str(HERE / partition), '--top', str(HERE / top)]
        result = subprocess.run(command, capture_output=True, text=True)
        missing = [line for line in expected_lines if line not in result.stdout]
        good = result.returncode == expected_status and not missing
        print(f'{"ok  " if good else "FAIL"}  {partition} with {top}: exit {result.returncode}, expected {expected_status}')
        if not good:
            failed += 1
            print(result.stdout + result.stderr)
            for line in missing:
                print(f'      missing: {line}')
    print(f'IR SPLIT TESTS {"FAIL" if failed else "PASS"}: {len(CASES) - failed} of {len(CASES)} as expected')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
