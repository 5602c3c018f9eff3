#!/usr/bin/env python3
"""Antenna ratios of a GDS by a stricter copy of the kit's antenna deck, in which a diode counts for nothing.

The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) lets a diode protect a gate when the diode is on
the gate's net at all, also when only a higher metal joins them, so a gate whose diode is joined above the layer
being judged passes. This script writes a copy of the deck into the output folder with three changes: no net
counts as having a diode, and each ratio of a net that has a diode of over 0.16 um2 is set to 0. A gate then
fails only where its net has no diode, and the ratios are those of the metal and vias joined to the gate, layer
by layer and summed. The copy is never committed; the changes are made on the installed deck each run, and the
script stops if any of them finds no text to change, since a new deck would then be read unchanged.

It runs KLayout in batch on the GDS and reads the report (a .lyrdb): every item is a gate polygon of one rule
(Ant.a to Ant.i, per layer), and any item fails the check. It prints, for each gate, its cell, its polygon and its
largest cumulative ratio. --report reads an existing report without running KLayout. A missing or unreadable report,
an item without a category or a polygon, or a KLayout error fails.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# (pattern, replacement, what it does)
CHANGES = (
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", "no net counts as having a diode"),
    (r"\{ var =>", '{ "d" => diode, var =>', "the ratio's net sees its diodes"),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", "a net with a diode reads a ratio of 0"),
)


class Unreadable(Exception):
    pass


def strict_deck(deck_dir, out):
    source = os.path.join(deck_dir, "antenna.drc")
    try:
        with open(source) as file:
            text = file.read()
    except OSError as error:
        raise Unreadable(f"cannot read {source}: {error.strerror}")
    for pattern, replacement, meaning in CHANGES:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count == 0:
            raise Unreadable(f"{source}: no text for the change '{meaning}' ({pattern})")
    # the deck finds its own include files beside itself
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.MULTILINE)
    if count != 1:
        raise Unreadable(f"{source}: expected one script_dir line, found {count}")
    path = os.path.join(out, "antenna_strict.drc")
    with open(path, "w") as file:
        file.write(text)
    return path


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise Unreadable(f"{path} is not a KLayout report database")
    items = root.find("items")
    if items is None:
        raise Unreadable(f"{path} has no items section")
    gates = {}
    for item in items.findall("item"):
        category = item.findtext("category")
        cell = item.findtext("cell")
        if not category or not cell:
            raise Unreadable(f"{path}: an item without a category or a cell")
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:"):
                polygon = text[len("polygon:"):].strip()
            else:
                match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
                if not match:
                    raise Unreadable(f"{path}: unparsed value '{text}'")
                ratios[match.group(1)] = float(match.group(2))
        if polygon is None:
            raise Unreadable(f"{path}: an item of {category} without a polygon")
        gate = gates.setdefault((cell, polygon), {"rules": set(), "ratio": 0.0})
        gate["rules"].add(category.strip("'"))
        cumulative = [value for name, value in ratios.items() if name.startswith("sum_")] or list(ratios.values())
        gate["ratio"] = max([gate["ratio"]] + cumulative)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--topcell")
    parser.add_argument("--deck-dir", help="the kit's rule_decks folder")
    parser.add_argument("--out", help="folder for the deck copy, the report and KLayout's log")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--report", help="read this report only, without running KLayout")
    args = parser.parse_args()

    try:
        if args.report:
            report = args.report
        else:
            if not (args.gds and args.topcell and args.deck_dir and args.out):
                print("FAIL --gds, --topcell, --deck-dir and --out are needed unless --report is given")
                return 1
            os.makedirs(args.out, exist_ok=True)
            deck = strict_deck(args.deck_dir, args.out)
            report = os.path.join(args.out, "antenna_strict.lyrdb")
            if os.path.exists(report):
                os.remove(report)
            log = os.path.join(args.out, "antenna_strict.log")
            with open(log, "w") as file:
                result = subprocess.run([args.klayout, "-b", "-r", deck, "-rd", f"input={args.gds}",
                                         "-rd", f"topcell={args.topcell}", "-rd", f"report={report}"],
                                        stdout=file, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                print(f"FAIL KLayout ended with status {result.returncode} (log {log})")
                return 1
        gates = read_report(report)
    except (OSError, Unreadable) as error:
        print(f"FAIL {error}")
        return 1

    print(f"read: {report}")
    for (cell, polygon), gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        print(f"gate in {cell} at ({polygon}): largest ratio {gate['ratio']:.1f}, rules {', '.join(sorted(gate['rules']))}")
    print(f"{len(gates)} gate polygons fail the strict antenna rules")
    print("FAIL" if gates else "PASS")
    return 1 if gates else 0


if __name__ == "__main__":
    sys.exit(main())
