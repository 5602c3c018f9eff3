#!/usr/bin/env python3
"""Cases of scripts/antenna_strict.py on reports and decks that the test gives it, without KLayout: a clean report
must pass, and a report with gates, a malformed report or a deck without the text to change must fail."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES_DIR = ROOT / 'tests' / 'cases' / 'antenna_strict'
SCRIPT = ROOT / 'scripts' / 'antenna_strict.py'


# malformed reports, made from gates.lyrdb in the test's own folder
def variants(folder):
    good = (CASES_DIR / 'gates.lyrdb').read_text()
    made = {
        'no_polygon.lyrdb': good.replace('    <value>polygon: (1,2;1,2.5;1.13,2.5;1.13,2)</value>\n', ''),
        'unparsed_value.lyrdb': good.replace('[#sum_m1_m3] float: 201.0', '[#sum_m1_m3] text: large'),
        'truncated.lyrdb': good[:len(good) // 2],
    }
    for name, text in made.items():
        (folder / name).write_text(text)


# arguments (with {cases} and {tmp} filled in), expected exit status, expected lines
CASES = [
    (['--report', '{cases}/clean.lyrdb'], 0, ['0 gate polygons fail the strict antenna rules', 'PASS']),
    (['--report', '{cases}/gates.lyrdb'], 1, [
        'gate in case at ((10,20;10,20.5;10.13,20.5;10.13,20)): largest ratio 204.2, rules Ant.b_Metal3, Ant.b_Metal4',
        'gate in block at ((1,2;1,2.5;1.13,2.5;1.13,2)): largest ratio 201.0, rules Ant.b_Metal3',
        '2 gate polygons fail the strict antenna rules', 'FAIL']),
    (['--report', '{tmp}/no_polygon.lyrdb'], 1, ["FAIL", "without a polygon"]),
    (['--report', '{tmp}/unparsed_value.lyrdb'], 1, ["FAIL", "unparsed value '[#sum_m1_m3] text: large'"]),
    (['--report', '{tmp}/truncated.lyrdb'], 1, ['FAIL cannot read']),
    (['--report', '{cases}/absent.lyrdb'], 1, ['FAIL cannot read']),
    (['--gds', '{cases}/absent.gds', '--topcell', 'case', '--deck-dir', '{cases}/deck_without_change', '--out',
      '{tmp}/run'], 1, ["FAIL", "no text for the change 'no net counts as having a diode'"]),
]


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        variants(folder)
        for arguments, expected_status, expected_lines in CASES:
            filled = [argument.format(cases=CASES_DIR, tmp=folder) for argument in arguments]
            result = subprocess.run([sys.executable, str(SCRIPT)] + filled, capture_output=True, text=True)
            missing = [line for line in expected_lines if line not in result.stdout]
            good = result.returncode == expected_status and not missing
            print(f'{"ok  " if good else "FAIL"}  {" ".join(arguments)}: exit {result.returncode}, expected '
                  f'{expected_status}')
            if not good:
                failed += 1
                print(result.stdout + result.stderr)
                for line in missing:
                    print(f'      missing: {line}')
    print(f'{len(CASES) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
