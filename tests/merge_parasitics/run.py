#!/usr/bin/env python3
"""Cases of scripts/merge_parasitics.py: a merge that must take each net from the right estimate and scale it as the
wire capacitance file says, and inputs that must stop it with status 1 and no output."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES_DIR = ROOT / 'tests' / 'cases' / 'merge_parasitics'
SCRIPT = ROOT / 'scripts' / 'merge_parasitics.py'

# lengths, placement SPEF, expected exit status, expected lines of its report, expected net totals in the output,
# and optionally the wire capacitance file, guides, gcells and layer table (None: the option is left out)
CASES = [
    ('lengths.txt', 'placement.spef', 0,
     ['merged estimate: 3 nets, 1 under 100 um of guides from the placement estimate, 1 from the global-route '
      'estimate, 1 not in the lengths list from the global-route estimate'],
     {'short': '0.001', 'long': '0.030', 'clock': '0.010'}),
    ('lengths.txt', 'placement_no_end.spef', 1, ['FAIL', '*D_NET inside the section of short'], None),
    ('lengths.txt', 'placement_truncated.spef', 1, ['FAIL', 'the section of clock has no *END'], None),
    ('lengths.txt', 'placement_missing_net.spef', 1,
     ['FAIL 1 nets only in the global-route estimate and 0 only in the placement estimate (first clock)'], None),
    ('lengths.txt', 'placement_units.spef', 1, ['FAIL the two SPEF headers differ'], None),
    ('lengths_unparsed.txt', 'placement.spef', 1, ["FAIL", "unparsed line 'long'"], None),
    ('absent.txt', 'placement.spef', 1, ['FAIL cannot read'], None),
    # short nets times 1.5
    ('lengths.txt', 'placement.spef', 0, ['wire capacitance: short nets times 1.5; long nets as estimated'],
     {'short': '0.0015', 'long': '0.030', 'clock': '0.010'}, ('wire_caps_short.txt', None, None, None)),
    # the long net's 57.6 um of Metal3 (nine gcells less one) crosses nine gcells at half use:
    # 57.6 * (5e-5 + 1e-4 * 0.5) = 57.6e-4 pF against the table's 57.6 * 2e-4, so half its estimate
    ('lengths.txt', 'placement.spef', 0,
     ['wire capacitance: short nets times 1; 1 long nets scaled by the layer model, mean 0.500'],
     {'short': '0.001', 'long': '0.015', 'clock': '0.010'}, ('wire_caps_layers.txt', 'guides.txt', 'gcells.txt', 'layer_rc.tcl')),
    ('lengths.txt', 'placement.spef', 1, ["FAIL", "unparsed line 'layer Metal3 oops 1.0E-04'"], None,
     ('wire_caps_unparsed.txt', 'guides.txt', 'gcells.txt', 'layer_rc.tcl')),
    ('lengths.txt', 'placement.spef', 1, ["FAIL", "gives no short_net_factor"], None,
     ('wire_caps_no_factor.txt', 'guides.txt', 'gcells.txt', 'layer_rc.tcl')),
    ('lengths.txt', 'placement.spef', 1, ["FAIL the wire capacitance file has layer lines, and --guides, --gcells or "
                                          "--layer-rc is missing"], None,
     ('wire_caps_layers.txt', None, 'gcells.txt', 'layer_rc.tcl')),
    ('lengths.txt', 'placement.spef', 1, ["FAIL the wire capacitance file has layer lines, and --guides, --gcells or "
                                          "--layer-rc is missing"], None,
     ('wire_caps_layers.txt', 'guides.txt', None, 'layer_rc.tcl')),
    # a gcell list with one gcell left out
    ('lengths.txt', 'placement.spef', 1, ["FAIL", "gcells_short.txt lists 17 gcells, not 9 x 1 for each of 2 layers"],
     None,
     ('wire_caps_layers.txt', 'guides.txt', 'gcells_short.txt', 'layer_rc.tcl')),
    ('lengths.txt', 'placement.spef', 1, ["FAIL", "unparsed header '# dbu 1000 pitch 7200'"], None,
     ('wire_caps_layers.txt', 'guides_no_header.txt', 'gcells.txt', 'layer_rc.tcl')),
    ('lengths.txt', 'placement.spef', 1, ["FAIL 1 long nets have no guide"], None,
     ('wire_caps_layers.txt', 'guides_no_long.txt', 'gcells.txt', 'layer_rc.tcl')),
    ('lengths.txt', 'placement.spef', 1, ["FAIL", "layer_rc_none.tcl"], None,
     ('wire_caps_layers.txt', 'guides.txt', 'gcells.txt', 'layer_rc_none.tcl')),
]


# Bad placement estimates, made from the good one in the test's own folder
def variants(folder):
    good = (CASES_DIR / 'placement.spef').read_text().splitlines(keepends=True)
    first_end = next(index for index, line in enumerate(good) if line.startswith('*END'))
    last_end = max(index for index, line in enumerate(good) if line.startswith('*END'))
    clock = next(index for index, line in enumerate(good) if line.startswith('*D_NET clock'))
    made = {
        # the first net's *END dropped, so the next *D_NET falls inside it
        'placement_no_end.spef': good[:first_end] + good[first_end + 1:],
        # the file cut before the last *END
        'placement_truncated.spef': good[:last_end],
        # the clock net left out
        'placement_missing_net.spef': good[:clock],
        # another capacitance unit in the header
        'placement_units.spef': [line.replace('*C_UNIT 1 PF', '*C_UNIT 1 FF') for line in good],
    }
    for name, lines in made.items():
        (folder / name).write_text(''.join(lines))


def totals(path):
    found = {}
    with open(path) as file:
        for line in file:
            if line.startswith('*D_NET '):
                _, name, total = line.split()
                found[name] = total
    return found


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        variants(folder)
        for case in CASES:
            lengths, placement, expected_status, expected_lines, expected_totals = case[:5]
            out = folder / 'merged.spef'
            out.unlink(missing_ok=True)
            command = [sys.executable, str(SCRIPT), '--lengths', str(CASES_DIR / lengths),
                       '--placement', str(folder / placement if (folder / placement).exists() else CASES_DIR / placement), '--global-route', str(CASES_DIR / 'global_route.spef'),
                       '--out', str(out)]
            if len(case) > 5:
                for option, file in zip(('--wire-caps', '--guides', '--gcells', '--layer-rc'), case[5]):
                    if file is not None:
                        command += [option, str(CASES_DIR / file)]
            result = subprocess.run(command, capture_output=True, text=True)
            missing = [line for line in expected_lines if line not in result.stdout]
            good = result.returncode == expected_status and not missing
            if expected_totals is None:
                good = good and not out.exists()
            else:
                got = totals(out) if out.exists() else {}
                if got != expected_totals:
                    good = False
                    missing.append(f'net totals {got}, expected {expected_totals}')
            extra = ', '.join(file for file in case[5] if file) if len(case) > 5 else ''
            print(f'{"ok  " if good else "FAIL"}  {lengths}, {placement}{", " + extra if extra else ""}: exit '
                  f'{result.returncode}, expected {expected_status}')
            if not good:
                failed += 1
                print(result.stdout + result.stderr)
                for line in missing:
                    print(f'      missing: {line}')
    print(f'{len(CASES) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
