#!/usr/bin/env python3

import argparse
import itertools
import math
import os
import re
import sys
from collections import defaultdict

import numpy


class Unreadable(Exception):
    pass


def read_layer_rc(path):
    table = {}
    with open(path) as file:
        for line in file:
            if not line.strip().startswith("set_layer_rc"):
                continue
            # via resistance has no part in the wire capacitance
            if re.match(r"\s*set_layer_rc\s+-via\s+\S+\s+-resistance\s+[-+0-9.eE]+\s*$", line):
                continue
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$", line)
            if not match:
                raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
            table[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not table:
        raise Unreadable(f"{path} sets no layer")
    return table


def read_nets(path):
    header = []
    nets = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                header.append(line[1:].strip())
                continue
            fields = line.split()
            if not fields:
                continue
            net = {"gr": {}, "dr": {}, "via": {}}
            for field in fields[1:]:
                match = re.fullmatch(r"(?:(gr|dr|via):)?(\w+)=([-+0-9.eE]+)", field)
                if not match:
                    raise Unreadable(f"{path}: unparsed field '{field}' of net {fields[0]}")
                group, key, value = match.groups()
                if group:
                    net[group][key] = float(value)
                elif key in ("extracted", "resistance", "estimate"):
                    net[key] = float(value)
                else:
                    raise Unreadable(f"{path}: unknown field '{field}' of net {fields[0]}")
            nets[fields[0]] = net
    if not nets:
        raise Unreadable(f"{path} lists no net")
    return header, nets


def read_endpoints(path):
    endpoints = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
            endpoints[fields[0]] = float(fields[1])
    return endpoints


# Exact non-negative least squares for a few unknowns: the optimum is the plain least-squares solution on the
# subset of columns that it keeps positive, so every subset is tried.
def fit_non_negative(matrix, values):
    best = (numpy.inf, numpy.zeros(matrix.shape[1]))
    columns = range(matrix.shape[1])
    for size in range(1, matrix.shape[1] + 1):
        for subset in itertools.combinations(columns, size):
            solution = numpy.linalg.lstsq(matrix[:, subset], values, rcond=None)[0]
            if numpy.any(solution < 0):
                continue
            error = float(numpy.sum((matrix[:, subset] @ solution - values) ** 2))
            if error < best[0]:
                coefficients = numpy.zeros(matrix.shape[1])
                coefficients[list(subset)] = solution
                best = (error, coefficients)
    return best[1]


# standard error of each coefficient kept by the fit, as a fraction of it
def standard_errors(matrix, values, coefficients):
    kept = numpy.flatnonzero(coefficients > 0)
    errors = numpy.full(len(coefficients), numpy.nan)
    if len(values) <= len(kept):
        return errors
    variance = numpy.sum((matrix @ coefficients - values) ** 2) / (len(values) - len(kept))
    covariance = variance * numpy.linalg.pinv(matrix[:, kept].T @ matrix[:, kept])
    errors[kept] = numpy.sqrt(numpy.diag(covariance)) / coefficients[kept]
    return errors


def residual(matrix, values, coefficients):
    errors = matrix @ coefficients - values
    rms = float(numpy.sqrt(numpy.mean(errors ** 2)))
    return rms, rms / float(numpy.mean(values))


def split(total, weights):
    weight = sum(weights.values())
    return {layer: total * value / weight for layer, value in weights.items()} if weight > 0 else {}


def compare_layers(nets, table, weights, layers):
    sums = {layer: [0.0, 0.0, 0.0, 0.0] for layer in layers}
    for net in nets.values():
        scaled = {layer: length * table[layer][1] * 1e3 for layer, length in net["gr"].items() if layer in table}
        estimate = split(net["estimate"], scaled) if "estimate" in net else scaled
        extracted = split(net["extracted"], {layer: length * weights.get(layer, 0.0)
                                             for layer, length in net["dr"].items()})
        for layer in layers:
            sums[layer][0] += net["gr"].get(layer, 0.0)
            sums[layer][1] += net["dr"].get(layer, 0.0)
            sums[layer][2] += estimate.get(layer, 0.0)
            sums[layer][3] += extracted.get(layer, 0.0)
    return sums


def main():
    parser = argparse.ArgumentParser(description="Per-layer wire capacitance at global route against extraction, "
                                                 "and setup slack of the worst endpoints.")
    parser.add_argument("--nets", required=True, help="per-net table written by rc_layers.py")
    parser.add_argument("--layer-rc", required=True, help="the level's set_layer_rc table")
    parser.add_argument("--reports", required=True, help="folder with the global-route and final endpoint tables")
    parser.add_argument("--estimate-endpoints", default="global_route_endpoints.txt",
                        help="the global-route stage's endpoint table in that folder, by default the one on the "
                             "router's estimate, on which global route repairs setup")
    parser.add_argument("--split", choices=("fit", "length"), default="fit",
                        help="extracted capacitance shared over layers by routed length times fitted C, or length alone")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--cap-tolerance", type=float, default=0.08)
    parser.add_argument("--min-share", type=float, default=0.01,
                        help="layers holding less of the extracted wire capacitance are listed but not judged")
    parser.add_argument("--endpoints", type=int, default=500)
    parser.add_argument("--slack-tolerance", type=float, default=0.25)
    args = parser.parse_args()

    misses = []
    try:
        table = read_layer_rc(args.layer_rc)
        header, nets = read_nets(args.nets)
        routed = read_endpoints(os.path.join(args.reports, args.estimate_endpoints))
        final = read_endpoints(os.path.join(args.reports, "final_endpoints.txt"))
    except (OSError, Unreadable) as error:
        print(f"FAIL {error}")
        return 1
    for line in header:
        print(f"read: {line}")
    print(f"read: endpoints {os.path.join(args.reports, args.estimate_endpoints)} against "
          f"{os.path.join(args.reports, 'final_endpoints.txt')}")

    # nets to compare
    unextracted = [name for name, net in nets.items() if "extracted" not in net]
    if unextracted:
        misses.append(f"{len(unextracted)} routed nets have no extracted parasitics (first {unextracted[0]})")
    long_nets = {name: net for name, net in nets.items()
                 if "extracted" in net and sum(net["dr"].values()) > args.min_length}
    compared = {name: net for name, net in long_nets.items() if net["gr"]}
    unguided = len(long_nets) - len(compared)
    guessed = sum(1 for net in compared.values() if "estimate" not in net)
    print(f"nets: {len(long_nets)} signal nets over {args.min_length:g} um of route, {len(compared)} of them with "
          f"global-route guides; {unguided} without guides are left out; {guessed} without the flow's estimate "
          f"take guide length times the table")
    if not compared:
        misses.append("no net to compare")
        for miss in misses:
            print(f"MISS {miss}")
        print("FAIL")
        return 1

    # fit of C and R a layer to the extraction
    total_length = defaultdict(float)
    for net in compared.values():
        for layer, length in net["dr"].items():
            total_length[layer] += length
    guided = {layer for net in compared.values() for layer in net["gr"]}
    layers = sorted(set(total_length) | guided, key=lambda layer: (layer not in table, layer))
    fitted_layers = [layer for layer in layers if total_length.get(layer, 0.0) >= 0.01 * sum(total_length.values())]
    lengths = numpy.array([[net["dr"].get(layer, 0.0) for layer in fitted_layers] for net in compared.values()])
    capacitances = numpy.array([net["extracted"] for net in compared.values()])
    capacitance_fit = fit_non_negative(lengths, capacitances)
    capacitance_rms, capacitance_relative = residual(lengths, capacitances, capacitance_fit)
    cuts = sorted({cut for net in compared.values() for cut in net["via"]})
    resistance_columns = numpy.array([[net["dr"].get(layer, 0.0) for layer in fitted_layers] +
                                      [net["via"].get(cut, 0.0) for cut in cuts] for net in compared.values()])
    resistances = numpy.array([net.get("resistance", 0.0) for net in compared.values()])
    resistance_fit = fit_non_negative(resistance_columns, resistances)
    resistance_rms, resistance_relative = residual(resistance_columns, resistances, resistance_fit)
    fitted = dict(zip(fitted_layers, capacitance_fit))

    if args.split == "fit":
        weights = fitted
        print("method: each net's extracted wire capacitance (slow-corner SPEF total, pin capacitance excluded) is "
              "shared over its layers by routed length times the fitted C a um; each net's global-route estimate "
              "(estimate_parasitics -global_routing, slow corner) is shared over its layers by guide length times "
              "the table's C a um")
    else:
        weights = {layer: 1.0 for layer in layers}
        print("method: each net's extracted wire capacitance (slow-corner SPEF total, pin capacitance excluded) is "
              "shared over its layers by routed length; each net's global-route estimate is shared over its layers "
              "by guide length times the table's C a um")

    # per-layer comparison
    sums = compare_layers(compared, table, weights, layers)
    extracted_total = sum(values[3] for values in sums.values())
    print(f"{'layer':9} {'GR um':>10} {'DR um':>10} {'DR/GR':>6} {'estimate fF':>12} {'extracted fF':>13} {'error':>7}")
    for layer in layers:
        guide, routed_length, estimate, actual = sums[layer]
        ratio = f"{routed_length / guide:6.3f}" if guide > 0 else f"{'-':>6}"
        error = estimate / actual - 1.0 if actual > 0 else math.inf
        share = actual / extracted_total
        note = "" if share >= args.min_share else f"  not judged, {100 * share:.1f}% of the capacitance"
        shown = f"{100 * error:6.1f}%" if actual > 0 else f"{'-':>7}"
        print(f"{layer:9} {guide:10.0f} {routed_length:10.0f} {ratio} {estimate:12.1f} {actual:13.1f} {shown}{note}")
        if share >= args.min_share and abs(error) > args.cap_tolerance:
            misses.append(f"{layer} wire capacitance {100 * error:+.1f}% against extracted")
    estimate_total = sum(values[2] for values in sums.values())
    print(f"{'all':9} {sum(v[0] for v in sums.values()):10.0f} {sum(v[1] for v in sums.values()):10.0f} {'':6} "
          f"{estimate_total:12.1f} {extracted_total:13.1f} {100 * (estimate_total / extracted_total - 1):6.1f}%")

    # fitted table, ready for layer_rc.tcl
    print(f"fit: non-negative least squares over {len(compared)} nets of extracted wire capacitance on routed length "
          f"a layer, residual {capacitance_rms:.2f} fF rms ({100 * capacitance_relative:.1f}% of the mean net); "
          f"of summed SPEF resistance on routed length a layer and vias a cut layer, residual {resistance_rms:.1f} "
          f"ohm rms ({100 * resistance_relative:.1f}%)")
    spread = standard_errors(lengths, capacitances, capacitance_fit)
    print("fit: standard error of C " + ", ".join(f"{layer} {100 * spread[index]:.1f}%"
                                                 for index, layer in enumerate(fitted_layers)))
    left_out = [layer for layer in layers if layer not in fitted_layers]
    if left_out:
        print(f"fit: left out, with under 1% of the routed length: {', '.join(left_out)}")
    for index, layer in enumerate(fitted_layers):
        print(f"set_layer_rc -layer {layer} -resistance {resistance_fit[index] * 1e-3:.5E} "
              f"-capacitance {capacitance_fit[index] * 1e-3:.4E}")
    for index, cut in enumerate(cuts):
        print(f"set_layer_rc -via {cut} -resistance {resistance_fit[len(fitted_layers) + index] * 1e-3:.5E}")
    refitted = dict(table)
    refitted.update({layer: (table.get(layer, (0.0, 0.0))[0], fitted[layer] * 1e-3) for layer in fitted_layers})
    for net in compared.values():
        if "estimate" in net:
            old = sum(length * table[layer][1] for layer, length in net["gr"].items() if layer in table)
            new = sum(length * refitted[layer][1] for layer, length in net["gr"].items() if layer in refitted)
            net["estimate"] = net["estimate"] * new / old if old > 0 else new * 1e3
    resums = compare_layers(compared, refitted, weights, layers)
    print("fit: with it the same nets read " + ", ".join(
        f"{layer} {100 * (resums[layer][2] / resums[layer][3] - 1):+.1f}%" for layer in fitted_layers if resums[layer][3] > 0))

    # worst endpoints by extracted slack, each against its own global-route slack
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
        beyond = sorted((item for item in differences if abs(item[0]) > args.slack_tolerance),
                        key=lambda item: -abs(item[0]))
        print(f"endpoints {len(differences)}: global route minus extracted slack, mean {mean:+.3f} ns, "
              f"largest {largest:+.3f} ns at {endpoint}; {len(differences) - len(beyond)} of {len(differences)} "
              f"within {args.slack_tolerance:g} ns")
        print(f"worst slack: global route {min(routed.values()):.3f} ns, extracted {min(final.values()):.3f} ns")
        for difference, name in beyond:
            print(f"beyond: {difference:+.3f} ns at {name} (global route {routed[name]:.3f}, extracted "
                  f"{final[name]:.3f} ns)")
        if beyond:
            misses.append(f"setup slack differs by {largest:+.3f} ns at {endpoint}, and by more than "
                          f"{args.slack_tolerance:g} ns at {len(beyond)} of {len(differences)} endpoints")
    else:
        misses.append("no endpoint to compare")

    for miss in misses:
        print(f"MISS {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
