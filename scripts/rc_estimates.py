#!/usr/bin/env python3
"""Summary of the top's wire capacitance and endpoint slack under each estimate, for the RC correlation record.

Reads the tables that scripts/rc_estimates.tcl writes (global-route and routed sessions) and the stage's own
global_route_endpoints.txt and final_endpoints.txt. Prints, by guide length and by pin count, the mean global-route
estimate of each net's wire capacitance, the share that it puts on Metal2, and the mean extracted capacitance of the
routed top before its ECO; then, over the 500 worst endpoints of the routed extraction and of sign-off's, how far the
global-route and the placement estimates read from them. It judges nothing: the RC correlation check is
scripts/rc_correlation.py. A missing or unparsed input stops it with status 1.
"""

import argparse
import os
import statistics
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


def read_rows(path, width):
    rows = {}
    try:
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != width:
                    raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
                rows[fields[0]] = [float(field) for field in fields[1:]]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise Unreadable(f"{path}: unparsed number in '{line.strip()}'")
    if not rows:
        raise Unreadable(f"{path} lists nothing")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, help="the top's reports folder")
    parser.add_argument("--endpoints", type=int, default=500)
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um, the step of the length buckets")
    args = parser.parse_args()

    def path(name):
        return os.path.join(args.reports, name)

    try:
        estimated = read_rows(path("rc_estimates_global_route_nets.txt"), 5)
        routed = read_rows(path("rc_estimates_routed_nets.txt"), 4)
        endpoints = {name: {key: value[0] for key, value in read_rows(path(file), 2).items()} for name, file in (
            ("global route", "global_route_endpoints.txt"),
            ("placement estimate", "rc_estimates_global_route_endpoints.txt"),
            ("routed extraction", "rc_estimates_routed_endpoints.txt"),
            ("sign-off", "final_endpoints.txt"))}
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    nets = [(estimated[name], routed[name][2]) for name in estimated if name in routed and routed[name][2] > 0]
    print(f"nets: {len(nets)} signal nets in both sessions with extracted wire capacitance "
          f"({len(estimated)} at global route, {len(routed)} routed)")
    step = 2 * args.gcell
    buckets = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    pins = defaultdict(lambda: [0, 0.0, 0.0])
    for (pin_count, length, estimate, without_metal2), extracted in nets:
        bucket = buckets[min(int(length // step), 12)]
        bucket[0] += 1
        bucket[1] += estimate
        bucket[2] += estimate - without_metal2
        bucket[3] += extracted
        if length < 100.0:
            entry = pins[min(int(pin_count), 9)]
            entry[0] += 1
            entry[1] += estimate
            entry[2] += extracted
    print(f"{'guide um':>12} {'nets':>7} {'estimate fF':>12} {'on Metal2':>10} {'extracted fF':>13} {'ratio':>6}")
    for index in sorted(buckets):
        count, estimate, metal2, extracted = buckets[index]
        span = f"{index * step:.1f}+" if index == 12 else f"{index * step:.1f}-{(index + 1) * step:.1f}"
        print(f"{span:>12} {count:7d} {estimate / count:12.2f} {metal2 / count:10.2f} {extracted / count:13.2f} "
              f"{estimate / extracted:6.2f}")
    print("nets under 100 um of guides, by pin count")
    print(f"{'pins':>5} {'nets':>7} {'estimate fF':>12} {'extracted fF':>13} {'excess a pin fF':>16}")
    for count in sorted(pins):
        number, estimate, extracted = pins[count]
        label = f"{count}+" if count == 9 else str(count)
        print(f"{label:>5} {number:7d} {estimate / number:12.2f} {extracted / number:13.2f} "
              f"{(estimate - extracted) / number / count:16.2f}")

    print(f"endpoints: estimate minus reference setup slack over the reference's {args.endpoints} worst, in ns")
    for reference in ("routed extraction", "sign-off"):
        slacks = endpoints[reference]
        worst = sorted(slacks, key=slacks.get)[:args.endpoints]
        for estimate in ("global route", "placement estimate"):
            differences = [endpoints[estimate][name] - slacks[name] for name in worst if name in endpoints[estimate]]
            if not differences:
                print(f"FAIL no endpoint of {reference} in the {estimate} list")
                return 1
            beyond = sum(1 for value in differences if abs(value) > 0.25)
            print(f"{estimate:19} against {reference:17}: {len(differences)} endpoints, mean "
                  f"{statistics.mean(differences):+.3f}, from {min(differences):+.3f} to {max(differences):+.3f}, "
                  f"{beyond} beyond 0.25")
    return 0


if __name__ == "__main__":
    sys.exit(main())
