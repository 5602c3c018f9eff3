#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES_DIR = ROOT / 'tests' / 'cases' / 'stage_margins'
SCRIPT = ROOT / 'scripts' / 'stage_margins.py'

# reports folder, flow folder, expected exit status, expected lines
CASES = [
    ('good', 'flow_part', 0, ['global route      0.00      12     10   +0.039  +0.050    +0.050     +0.05               0',
                              'PASS']),
    ('failing', 'flow_part', 1, ['MISS u_core/reg2/D met the global-route band of 0.00 ns with 0.030 ns and fails '
                                 'sign-off with -0.020 ns', 'FAIL']),
    ('no_place', 'flow_part', 1, ["MISS placement writes no endpoint list", "add 'ase_write_endpoints place' to "
                                  "flow/ase_part/place.tcl", 'FAIL']),
    ('unparsed', 'flow_part', 1, ["unparsed line 'u_core/reg99/D 0.3 VIOLATED'", 'FAIL']),
    ('top_short_place', 'flow_top', 1, ['place_worst_endpoints.rpt lists only 5 endpoints',
                                        'clock tree        0.10', 'FAIL']),
    ('absent', 'flow_part', 1, ['FAIL', 'final_endpoints.txt']),
]


def main():
    failed = 0
    for reports, flow, expected_status, expected_lines in CASES:
        command = [sys.executable, str(SCRIPT), '--reports', str(CASES_DIR / reports), '--flow', str(CASES_DIR / flow),
                   '--endpoints', '10', '--group-count', '12']
        result = subprocess.run(command, capture_output=True, text=True)
        missing = [line for line in expected_lines if line not in result.stdout]
        good = result.returncode == expected_status and not missing
        print(f'{"ok  " if good else "FAIL"}  {reports} with {flow}: exit {result.returncode}, expected {expected_status}')
        if not good:
            failed += 1
            print(result.stdout + result.stderr)
            for line in missing:
                print(f'      missing: {line}')
    print(f'{len(CASES) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
