#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES_DIR = ROOT / 'tests' / 'cases' / 'rc_correlation'
SCRIPT = ROOT / 'scripts' / 'rc_correlation.py'

# nets table, layer RC table, reports folder, expected exit status, expected lines, further arguments
CASES = [
    ('nets.txt', 'layer_rc.tcl', 'reports', 0, ['Metal3          2077       2072  0.998        376.0         372.8    0.9%', 'PASS']),
    ('nets.txt', 'layer_rc_metal3_low.tcl', 'reports', 1, ['MISS Metal3 wire capacitance -9.9% against extracted', 'FAIL']),
    ('nets.txt', 'layer_rc.tcl', 'reports_slack_off', 1, [
        'MISS setup slack differs by +0.310 ns at u_core/reg3/D, and by more than 0.25 ns at 1 of 10 endpoints',
        'beyond: +0.310 ns at u_core/reg3/D (global route 0.540, extracted 0.230 ns)', 'FAIL']),
    # the merged estimate's table is read in place of the router's, which is off at u_core/reg3 here
    ('nets.txt', 'layer_rc.tcl', 'reports_merged', 0, ['10 of 10 within 0.25 ns', 'PASS'],
     ['--estimate-endpoints', 'global_route_merged_endpoints.txt']),
    ('nets.txt', 'layer_rc.tcl', 'reports_merged', 1, ['9 of 10 within 0.25 ns', 'FAIL']),
    ('nets_unextracted.txt', 'layer_rc.tcl', 'reports', 1, ['MISS 1 routed nets have no extracted parasitics (first net5)', 'FAIL']),
    ('nets_unparsed.txt', 'layer_rc.tcl', 'reports', 1, ["FAIL", "unparsed field 'length:Metal2' of net net7"]),
    ('nets.txt', 'layer_rc.tcl', 'absent', 1, ['FAIL', 'global_route_endpoints.txt']),
]


def main():
    failed = 0
    for nets, table, reports, expected_status, expected_lines, *further in CASES:
        command = [sys.executable, str(SCRIPT), '--nets', str(CASES_DIR / nets), '--layer-rc', str(CASES_DIR / table),
                   '--reports', str(CASES_DIR / reports), '--endpoints', '10'] + (further[0] if further else [])
        result = subprocess.run(command, capture_output=True, text=True)
        missing = [line for line in expected_lines if line not in result.stdout]
        good = result.returncode == expected_status and not missing
        print(f'{"ok  " if good else "FAIL"}  {nets}, {table}, {reports}: exit {result.returncode}, expected {expected_status}')
        if not good:
            failed += 1
            print(result.stdout + result.stderr)
            for line in missing:
                print(f'      missing: {line}')
    print(f'{len(CASES) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
