#!/usr/bin/env python3
"""Self-test of scripts/antenna_layers.py on two small routed databases and two bad inputs.

tests/antenna_layers/make_case.py writes a net whose 2.4 mm Metal4 wire reaches a gate with its diode and driver
joined only by Metal5 ('above'), and the same net with the diode joined at Metal4 ('below'). The script must list
the gate of 'above' over the limit on Metal4 and list nothing in 'below'; a database that does not exist and a net
that the database does not hold must each stop it with status 1 and a FAIL line.
"""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OPENROAD = os.environ.get("OPENROAD", "openroad")


def run(arguments):
    result = subprocess.run([OPENROAD, "-python", "-exit"] + arguments, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        for case in ("above", "below"):
            database = os.path.join(folder, f"{case}.odb")
            status, output = run([os.path.join(ROOT, "tests/antenna_layers/make_case.py"), "--case", case,
                                  "--out", database])
            if status != 0 or not os.path.isfile(database):
                failures.append(f"make_case.py {case}: status {status}\n{output[-2000:]}")
                continue
            listing = os.path.join(folder, f"{case}.txt")
            status, output = run([os.path.join(ROOT, "scripts/antenna_layers.py"), "--database", database,
                                  "--out", listing])
            summary = re.search(r"antenna_layers: (\d+) routed nets read, (\d+) gate pins at or over", output)
            if status != 0 or not summary or not os.path.isfile(listing):
                failures.append(f"antenna_layers.py on {case}: status {status}, no summary or listing\n{output[-2000:]}")
                continue
            with open(listing) as file:
                lines = [line.split() for line in file if line.strip()]
            if case == "above":
                if not (summary.group(2) == "1" and len(lines) == 1 and lines[0][1] == "gate/A"
                        and float(lines[0][0]) > 200 and lines[0][-1] == "4"):
                    failures.append(f"above: expected gate/A over 200 on layer 4, read {lines} ({summary.group(0)})")
                else:
                    print(f"ok above: gate/A listed at {lines[0][0]} on layer 4")
            else:
                if summary.group(2) != "0" or lines:
                    failures.append(f"below: expected no pin, read {lines} ({summary.group(0)})")
                else:
                    print("ok below: no pin listed")
        for name, arguments in (
                ("missing-database", ["--database", os.path.join(folder, "absent.odb")]),
                ("missing-net", ["--database", os.path.join(folder, "above.odb"), "--nets", "absent"])):
            status, output = run([os.path.join(ROOT, "scripts/antenna_layers.py")] + arguments)
            if status == 1 and re.search(r"^FAIL ", output, re.MULTILINE):
                print(f"ok {name}: status 1, FAIL")
            else:
                failures.append(f"{name}: expected status 1 and a FAIL line, got status {status}\n{output[-2000:]}")
    for failure in failures:
        print(f"MISS {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
