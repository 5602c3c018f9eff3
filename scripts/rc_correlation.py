#!/usr/bin/env python3

import argparse
import os
import sys
from collections import defaultdict

SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


def read_net_caps(path):
    nets = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) < 2:
                continue
            lengths = {fields[index]: float(fields[index + 1]) for index in range(2, len(fields) - 1, 2)}
            nets[fields[0]] = (float(fields[1]), lengths)
    return nets


def read_endpoints(path):
    endpoints = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2:
                endpoints[fields[0]] = float(fields[1])
    return endpoints


def main():
    parser = argparse.ArgumentParser(description="Global-route estimates against extracted parasitics.")
    parser.add_argument("--reports", required=True, help="folder with the global_route_* and final_* tables")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--cap-tolerance", type=float, default=0.08)
    parser.add_argument("--endpoints", type=int, default=500)
    parser.add_argument("--slack-tolerance", type=float, default=0.25)
    args = parser.parse_args()

    files = {name: os.path.join(args.reports, f"{name}.txt") for name in
             ("global_route_net_caps", "final_net_caps", "global_route_endpoints", "final_endpoints")}
    for path in files.values():
        if not os.path.exists(path):
            print(f"FAIL {path} does not exist")
            return 1

    misses = []

    # Each net over the length limit counts toward the layer that holds most of its route.
    estimated = read_net_caps(files["global_route_net_caps"])
    extracted = read_net_caps(files["final_net_caps"])
    sums = defaultdict(lambda: [0, 0.0, 0.0])
    missing = 0
    for name, (capacitance, lengths) in estimated.items():
        signal = {layer: length for layer, length in lengths.items() if layer in SIGNAL_LAYERS}
        if sum(lengths.values()) < args.min_length or not signal:
            continue
        if name not in extracted:
            missing += 1
            continue
        layer = max(signal, key=signal.get)
        sums[layer][0] += 1
        sums[layer][1] += capacitance
        sums[layer][2] += extracted[name][0]
    if missing:
        misses.append(f"{missing} nets have no extracted capacitance")
    print(f"{'layer':8} {'nets':>6} {'global route fF':>16} {'extracted fF':>13} {'error':>8}")
    for layer in SIGNAL_LAYERS:
        count, estimate, actual = sums[layer]
        if not count:
            print(f"{layer:8} {0:6d}")
            continue
        error = estimate / actual - 1.0
        print(f"{layer:8} {count:6d} {estimate:16.1f} {actual:13.1f} {100 * error:7.1f}%")
        if abs(error) > args.cap_tolerance:
            misses.append(f"{layer} wire capacitance {100 * error:+.1f}% against extracted")

    # worst endpoints by extracted slack, each against its own global-route slack
    routed = read_endpoints(files["global_route_endpoints"])
    final = read_endpoints(files["final_endpoints"])
    worst = sorted(final, key=final.get)[:args.endpoints]
    if len(worst) < args.endpoints:
        misses.append(f"only {len(worst)} extracted endpoints listed")
    differences = []
    unlisted = 0
    for endpoint in worst:
        if endpoint not in routed:
            unlisted += 1
            continue
        differences.append((routed[endpoint] - final[endpoint], endpoint))
    if unlisted:
        misses.append(f"{unlisted} of the worst extracted endpoints are not among the global route's worst")
    if differences:
        largest, endpoint = max(differences, key=lambda item: abs(item[0]))
        mean = sum(item[0] for item in differences) / len(differences)
        print(f"endpoints {len(differences)}: global route minus extracted slack, mean {mean:+.3f} ns, "
              f"largest {largest:+.3f} ns at {endpoint}")
        print(f"worst slack: global route {min(routed.values()):.3f} ns, extracted {min(final.values()):.3f} ns")
        if abs(largest) > args.slack_tolerance:
            misses.append(f"setup slack differs by {largest:+.3f} ns at {endpoint}")

    for miss in misses:
        print(f"MISS {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
