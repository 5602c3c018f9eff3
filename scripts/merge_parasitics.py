#!/usr/bin/env python3
"""Merged wire estimate at global route: Steiner wire for short nets, the router's wire for the rest.

OpenROAD's global-route estimate (estimate_parasitics -global_routing) joins each pin to the centre of its gcell
and routes from centre to centre, so a net under about 100 um reads 1.3 to 2 times its extracted capacitance
(about 0.5 fF a pin), while its placement estimate (estimate_parasitics -placement, a Steiner tree with the
level's wire RC) reads such nets within a few percent on average. For long nets the router's wire, with its
detours and layers, is the better estimate. This script takes both estimates as SPEF, written from the same
database in the same session, and writes one SPEF in which every net whose global-route guides are shorter than
--threshold takes its placement estimate and every other net its global-route estimate.

Inputs:
  --lengths         one line a net: name and guide length in um (written by ase_merged_estimate)
  --placement       SPEF from estimate_parasitics -placement -spef_file
  --global-route    SPEF from estimate_parasitics -global_routing -spef_file
A net that the lengths list leaves out (a net of another type, or one without guides) keeps its global-route
estimate. The lengths list holds signal and clock nets since build rel_18; clock nets were left out before.

With --wire-caps (the level's wire_caps.txt, read by scripts/wire_caps.py), each short net's placement estimate is
multiplied by the file's short-net factor, and where the file has layer lines each long net's global-route
estimate is multiplied by the ratio of the file's capacitance for the net's guides and the use of the gcells that
they cross (--guides and --gcells, written by ase_merged_estimate) to the layer table's (--layer-rc) for the same
lengths. Any line that the script cannot place, a net that is in
one SPEF and not the other, differing headers or an empty input stop it with status 1 and no output.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_caps  # noqa: E402


class Unreadable(Exception):
    pass


def read_spef(path):
    """Header lines up to the first *D_NET, then each net's section from *D_NET to *END, in file order."""
    header = []
    nets = {}
    order = []
    section = None
    name = None
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if line.startswith("*D_NET "):
                    if section is not None:
                        raise Unreadable(f"{path}:{number}: *D_NET inside the section of {name}")
                    fields = line.split()
                    if len(fields) != 3:
                        raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
                    name = fields[1]
                    if name in nets:
                        raise Unreadable(f"{path}:{number}: net {name} appears twice")
                    section = [line]
                elif section is not None:
                    section.append(line)
                    if line.startswith("*END"):
                        nets[name] = section
                        order.append(name)
                        section = None
                elif nets:
                    if line.strip():
                        raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}' between nets")
                else:
                    header.append(line)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if section is not None:
        raise Unreadable(f"{path}: the section of {name} has no *END")
    if not nets:
        raise Unreadable(f"{path} holds no *D_NET")
    return header, nets, order


def read_lengths(path):
    lengths = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2:
                    raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
                try:
                    lengths[fields[0]] = float(fields[1])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed length '{fields[1]}'")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not lengths:
        raise Unreadable(f"{path} lists no net")
    return lengths


def read_layer_table(path):
    """Capacitance a um of each layer in pF from the level's layer_rc.tcl."""
    table = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                text = line.strip()
                if not text.startswith("set_layer_rc") or text.startswith("set_layer_rc -via"):
                    continue
                match = re.fullmatch(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", text)
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed line '{text}'")
                table[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise Unreadable(f"{path}: unparsed capacitance")
    if not table:
        raise Unreadable(f"{path} sets no layer")
    return table


def scaled(section, factor):
    """A net's section with its total and every capacitance multiplied by factor."""
    if factor == 1.0:
        return section
    lines = []
    in_caps = False
    for line in section:
        fields = line.split()
        if line.startswith("*D_NET "):
            lines.append(f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n")
            continue
        if fields and fields[0].startswith("*"):
            in_caps = fields[0] == "*CAP"
        elif in_caps and fields:
            if len(fields) not in (3, 4):
                raise Unreadable(f"unparsed capacitance line '{line.strip()}'")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            lines.append(" ".join(fields) + "\n")
            continue
        lines.append(line)
    return lines


def comparable(header):
    # the date line differs between two writes of the same session only if the writer puts one there
    return [line for line in header if not line.startswith("*DATE")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--threshold", type=float, default=100.0, help="guide length in um below which a net "
                        "takes its placement estimate")
    parser.add_argument("--wire-caps", help="the level's wire_caps.txt")
    parser.add_argument("--guides", help="route guides of every net (needed when --wire-caps has layer lines)")
    parser.add_argument("--gcells", help="capacity and usage of every gcell (needed when --wire-caps has layer lines)")
    parser.add_argument("--layer-rc", help="the level's layer_rc.tcl (needed when --wire-caps has layer lines)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lengths = read_lengths(args.lengths)
        header, routed, order = read_spef(args.global_route)
        placement_header, placed, _ = read_spef(args.placement)
        factor, model = 1.0, {}
        if args.wire_caps:
            factor, model = wire_caps.read_wire_caps(args.wire_caps)
        if model:
            if not args.guides or not args.gcells or not args.layer_rc:
                raise Unreadable("the wire capacitance file has layer lines, and --guides, --gcells or --layer-rc is "
                                 "missing")
            table = read_layer_table(args.layer_rc)
            missing = [layer for layer in model if layer not in table]
            if missing:
                raise Unreadable(f"the layer table sets no {missing[0]}")
            guides, grid = wire_caps.read_guides(args.guides)
            gcells = wire_caps.read_gcells(args.gcells)
            long_nets = [name for name in order if lengths.get(name, -1.0) >= args.threshold]
            unguided = [name for name in long_nets if name not in guides]
            if unguided:
                raise Unreadable(f"{len(unguided)} long nets have no guide in {args.guides} (first {unguided[0]})")
            found = wire_caps.features(guides, grid, gcells, long_nets)
    except (Unreadable, wire_caps.Unreadable) as error:
        print(f"FAIL {error}")
        return 1
    if comparable(header) != comparable(placement_header):
        print("FAIL the two SPEF headers differ (units, names or ports)")
        return 1
    only_routed = [name for name in routed if name not in placed]
    only_placed = [name for name in placed if name not in routed]
    if only_routed or only_placed:
        first = (only_routed or only_placed)[0]
        print(f"FAIL {len(only_routed)} nets only in the global-route estimate and {len(only_placed)} only in the "
              f"placement estimate (first {first})")
        return 1

    short = 0
    unlisted = 0
    ratios = []
    partial = args.out + ".partial"
    try:
        with open(partial, "w") as file:
            file.writelines(header)
            for name in order:
                length = lengths.get(name)
                if length is None:
                    unlisted += 1
                    file.writelines(routed[name])
                elif length < args.threshold:
                    short += 1
                    file.writelines(scaled(placed[name], factor))
                elif model:
                    plain = wire_caps.table_capacitance(found[name], table)
                    # a net whose guides hold no wire on a modelled layer keeps its estimate
                    ratio = wire_caps.model_capacitance(found[name], model) / plain if plain > 0 else 1.0
                    ratios.append(ratio)
                    file.writelines(scaled(routed[name], ratio))
                else:
                    file.writelines(routed[name])
                file.write("\n")
    except Unreadable as error:
        os.remove(partial)
        print(f"FAIL {error}")
        return 1
    os.replace(partial, args.out)
    print(f"merged estimate: {len(order)} nets, {short} under {args.threshold:g} um of guides from the placement "
          f"estimate, {len(order) - short - unlisted} from the global-route estimate, {unlisted} not in the lengths "
          f"list from the global-route estimate; written to {args.out}")
    if args.wire_caps:
        print(f"wire capacitance: short nets times {factor:g}" +
              (f"; {len(ratios)} long nets scaled by the layer model, mean {numpy_free_mean(ratios):.3f}, "
               f"from {min(ratios):.3f} to {max(ratios):.3f}" if ratios else "; long nets as estimated"))
    return 0


def numpy_free_mean(values):
    return sum(values) / len(values)


if __name__ == "__main__":
    sys.exit(main())
