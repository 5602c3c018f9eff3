#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SESSION = ROOT / "scripts" / "flat_timing.tcl"
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")


def spef_design(path):
    with open(path, errors="replace") as file:
        for number, line in enumerate(file):
            if line.startswith("*DESIGN"):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50:
                break
    return None


def read_summary(path):
    figures = {}
    notes = []
    failures = []
    with open(path) as file:
        for line in file:
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "note":
                notes.append(value)
            elif key == "failure":
                failures.append(value)
            else:
                figures[key] = value
    return figures, notes, failures


def one_line(mode, corner, figures, notes, failures):
    def value(key):
        return figures.get(key, "n/a")

    if "setup_wns_ns" not in figures:
        return f"{mode} {corner}: not timed, FAIL ({failures[0] if failures else 'no figures'})"
    parts = [
        f"{mode} {corner}:",
        f"setup WNS {value('setup_wns_ns')} ns TNS {value('setup_tns_ns')} ns {value('setup_violations')} violating,",
        f"hold WNS {value('hold_wns_ns')} ns TNS {value('hold_tns_ns')} ns {value('hold_violations')} violating,",
        f"boundary setup {value('boundary_setup_wns_ns')} ns hold {value('boundary_hold_wns_ns')} ns,",
    ]
    if any(note.startswith("no SPEF for the top") for note in notes):
        parts.append("top wires unannotated,")
    parts.append("FAIL" if failures else "PASS")
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Flat timing of ase_top with its four ase_part copies read as netlists.")
    parser.add_argument("--top-netlist", required=True, help="netlist of ase_top")
    parser.add_argument("--top-spef", help="SPEF of the top, with {corner} for the corner; without it the top's wires are unannotated")
    parser.add_argument("--part-netlist", default="build/ase_part/9_final.v")
    parser.add_argument("--part-spef", default="build/ase_part/9_final_{corner}.spef", help="SPEF of every copy, with {corner}")
    parser.add_argument("--copy-spef", action="append", default=[], metavar="COPY=SPEF",
                        help="SPEF of one copy (u_part0 to u_part3), with {corner}")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=SDC",
                        help="constraints of a mode, by default constraints/ase_top_MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    os.chdir(ROOT)
    sdcs = {mode: f"constraints/ase_top_{mode}.sdc" for mode in args.modes}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if mode not in sdcs or not path:
            parser.error(f"--sdc {item}: give one of the modes {' '.join(args.modes)} and a file")
        sdcs[mode] = path
    copies = {partition: args.part_spef for partition in PARTITIONS}
    for item in args.copy_spef:
        partition, _, path = item.partition("=")
        if partition not in copies or not path:
            parser.error(f"--copy-spef {item}: give one of {' '.join(PARTITIONS)} and a file")
        copies[partition] = path

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    failed = False
    for mode in args.modes:
        for corner in args.corners:
            reports = out / f"{mode}_{corner}"
            reports.mkdir(parents=True, exist_ok=True)
            summary = reports / "summary.txt"
            if summary.exists():
                summary.unlink()
            top_spef = args.top_spef.format(corner=corner) if args.top_spef else ""
            part_spefs = [copies[partition].format(corner=corner) for partition in PARTITIONS]

            # A SPEF of the wrong design is refused before the session, which would only see it as unmatched names.
            refused = []
            expected = [(top_spef, "ase_top")] if top_spef else []
            expected += [(path, "ase_part") for path in part_spefs]
            for path, design in expected:
                if os.path.exists(path) and spef_design(path) != design:
                    refused.append(f"{path} is a SPEF of {spef_design(path)}, not of {design}")
            if refused:
                failed = True
                for reason in refused:
                    print(f"FAIL: {reason}")
                lines.append(f"{mode} {corner}: FAIL ({'; '.join(refused)})")
                continue

            environment = dict(os.environ, TMPDIR="/tmp", FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORTS=str(reports),
                               FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=top_spef,
                               FLAT_PART_NETLIST=args.part_netlist, FLAT_PART_SPEFS=" ".join(part_spefs),
                               FLAT_SDC=sdcs[mode])
            command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION)]
            with open(out / f"{mode}_{corner}.log", "w") as log:
                status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode

            if not summary.exists():
                failed = True
                lines.append(f"{mode} {corner}: FAIL (the session ended with status {status} and wrote no summary,"
                             f" see {out / f'{mode}_{corner}.log'})")
                continue
            figures, notes, failures = read_summary(summary)
            if status != 0 and not failures:
                failures.append(f"the session ended with status {status}")
            if failures or status != 0:
                failed = True
            line = one_line(mode, corner, figures, notes, failures)
            lines.append(line)
            print(line)
            for note in notes:
                print(f"  note: {note}")
            for reason in failures:
                print(f"  failure: {reason}")

    verdict = "FLAT TIMING FAIL" if failed else "FLAT TIMING PASS"
    with open(out / "summary.txt", "w") as file:
        for line in lines:
            file.write(line + "\n")
        file.write(verdict + "\n")
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
