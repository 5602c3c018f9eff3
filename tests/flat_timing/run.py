#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "flat_timing.py"


def summary(folder):
    figures = {}
    path = folder / "func_slow" / "summary.txt"
    if path.exists():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            figures.setdefault(key, value)
    return figures


def truncated_spef(source, target):
    # header, name map and the first half of the nets, as an extraction cut short would leave it
    text = source.read_text()
    start = text.index("\n*D_NET ")
    nets = text[start:].split("\n*D_NET ")
    kept = "\n*D_NET ".join(nets[: len(nets) // 2])
    target.write_text(text[:start] + kept + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/ase_top/4_cts.v")
    parser.add_argument("--out", default="build/flat_timing/test")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    part_spef = ROOT / "build/ase_part/9_final_slow.spef"
    for path in (ROOT / args.top_netlist, part_spef):
        if not path.exists():
            print(f"FAIL  {path} does not exist, so no case can run")
            return 1

    # bad inputs
    sdc = (ROOT / "constraints/ase_top_func.sdc").read_text()
    if "get_ports srf_ready" not in sdc:
        print("FAIL  constraints/ase_top_func.sdc no longer names srf_ready the way this test misspells it")
        return 1
    (out / "misspelled_port.sdc").write_text(sdc.replace("get_ports srf_ready", "get_ports srf_redy"))
    truncated_spef(part_spef, out / "truncated_slow.spef")
    (out / "other_design_slow.spef").write_text(
        part_spef.read_text().replace('*DESIGN "ase_part"', '*DESIGN "ase_top"', 1))

    # Each case must fail for its own fault, and its control must show that another case's fault is absent.
    base = [sys.executable, str(SCRIPT), "--top-netlist", args.top_netlist, "--modes", "func", "--corners", "slow"]
    cases = [
        ("misspelled port in the SDC", ["--sdc", f"func={out / 'misspelled_port.sdc'}"], "sdc",
         [r"failure read_sdc: .*srf_redy"],
         lambda figures: figures.get("u_part2_unannotated") == figures.get("u_part1_unannotated")),
        ("one copy's SPEF cut in half", ["--copy-spef", f"u_part2={out / 'truncated_{corner}.spef'}"], "truncated",
         [r"failure u_part2: \d+ drivers or loads without parasitics"],
         lambda figures: figures.get("sdc_warnings") == "0"
         and int(figures.get("u_part2_unannotated", 0)) > 100 * (1 + int(figures.get("u_part1_unannotated", 0)))),
        ("a copy given the SPEF of another design", ["--copy-spef", f"u_part3={out / 'other_design_{corner}.spef'}"],
         "other_design", [r"other_design_slow.spef is a SPEF of ase_top, not of ase_part"], lambda figures: True),
        ("missing partition netlist", ["--part-netlist", str(out / "absent.v")], "absent",
         [r"failure missing file .*absent.v"], lambda figures: True),
    ]

    failed = 0
    for name, options, folder, patterns, control in cases:
        result = subprocess.run(base + options + ["--out", str(out / folder)], capture_output=True, text=True)
        figures = summary(out / folder)
        text = result.stdout + result.stderr
        path = out / folder / "func_slow" / "summary.txt"
        if path.exists():
            text += path.read_text()
        missing = [pattern for pattern in patterns if not re.search(pattern, text)]
        good = result.returncode == 1 and "FLAT TIMING FAIL" in result.stdout and not missing and control(figures)
        print(f"{'ok  ' if good else 'FAIL'}  {name}: exit {result.returncode}, expected 1")
        if not good:
            failed += 1
            print(text)
            for pattern in missing:
                print(f"      missing: {pattern}")
    print(f"FLAT TIMING TESTS {'FAIL' if failed else 'PASS'}: {len(cases) - failed} of {len(cases)} refused as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
