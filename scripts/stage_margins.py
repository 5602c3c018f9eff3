#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

STAGES = ("place", "cts", "global_route")
TITLES = {"place": "placement", "cts": "clock tree", "global_route": "global route"}

# where each level's stage scripts time their final database, for the missing endpoint lists
WRITE_POINTS = {
    "part": {
        "place": "flow/ase_part/place.tcl, after the place_paths.rpt lines (source flow/ase_part/report.tcl first, "
                 "which the stage does not read)",
        "cts": "flow/ase_part/cts_repair.tcl, after 'ase_report_paths cts'",
        "global_route": "flow/ase_part/global_route.tcl, after 'ase_report_paths global_route'",
    },
    "top": {
        "place": "flow/ase_top/place.tcl, after the place_worst_endpoints.rpt loop (source flow/ase_part/report.tcl "
                 "first, which the stage does not read)",
        "cts": "flow/ase_top/cts_repair.tcl, after 'ase_report_paths cts'",
        "global_route": "flow/ase_top/global_route.tcl, after 'ase_report_paths global_route'",
    },
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def one_value(text, pattern, path):
    values = re.findall(pattern, text, re.MULTILINE)
    if len(values) != 1:
        raise Unreadable(f"{path}: expected one match of '{pattern}', found {len(values)}")
    return float(values[0])


# Bands are the lowest worst slack that each stage accepts. The placement band is a floor below zero, the later
# ones are the setup margins that repair works to.
def read_bands(flow):
    settings = os.path.join(flow, "settings.tcl")
    if os.path.exists(settings):
        text = read_text(settings)
        return "part", {
            "place": one_value(text, r"^set part\(setup_band_place\)\s+(\S+)", settings),
            "cts": one_value(text, r"^set part\(setup_band_cts\)\s+(\S+)", settings),
            "global_route": one_value(text, r"^set part\(setup_band_global_route\)\s+(\S+)", settings),
        }
    bands = {}
    place = os.path.join(flow, "place.tcl")
    bands["place"] = one_value(read_text(place), r"band_ns (-?[0-9.]+)", place)
    for stage, script in (("cts", "cts_repair.tcl"), ("global_route", "global_route.tcl")):
        path = os.path.join(flow, script)
        bands[stage] = one_value(read_text(path), r"^repair_timing -setup -setup_margin (\S+)", path)
    return "top", bands


def read_endpoints(path):
    endpoints = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
        endpoints[fields[0]] = float(fields[1])
    return endpoints


# the top's placement list: slack, logic levels, startpoint, endpoint
def read_worst_endpoints(path):
    endpoints = {}
    for line in read_text(path).splitlines()[1:]:
        fields = line.split()
        if len(fields) != 4:
            raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
        endpoints[fields[3]] = min(float(fields[0]), endpoints.get(fields[3], math.inf))
    return endpoints


# Each list holds up to count endpoints a path group, so an endpoint left out of it has at least the count-th
# lowest slack of the whole list.
def list_floor(endpoints, count):
    ordered = sorted(endpoints.values())
    return ordered[count - 1] if len(ordered) >= count else math.inf


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))]


def round_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser(description="Setup slack shift from each stage to the extracted final timing, "
                                                 "and the stage guard bands that it calls for.")
    parser.add_argument("--reports", required=True, help="the level's reports folder")
    parser.add_argument("--flow", required=True, help="the level's flow folder, for the bands in use")
    parser.add_argument("--endpoints", type=int, default=500)
    parser.add_argument("--group-count", type=int, default=1000,
                        help="endpoints a path group in the *_endpoints.txt lists (ase_write_endpoints)")
    parser.add_argument("--step", type=float, default=0.05, help="proposed bands are rounded up to this step")
    args = parser.parse_args()

    misses = []
    try:
        level, bands = read_bands(args.flow)
        final = read_endpoints(os.path.join(args.reports, "final_endpoints.txt"))
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    if not final:
        print(f"FAIL {args.reports}/final_endpoints.txt lists no endpoint")
        return 1
    worst = sorted(final, key=final.get)[:args.endpoints]
    if len(worst) < args.endpoints:
        misses.append(f"final_endpoints.txt lists only {len(worst)} endpoints")
    failing = [endpoint for endpoint in final if final[endpoint] < 0]
    if list_floor(final, args.group_count) < 0:
        misses.append("final_endpoints.txt may leave failing endpoints out, since its last listed slack is below 0 ns")
    print(f"sign-off: extracted slow-corner setup slack from {args.reports}/final_endpoints.txt, worst "
          f"{final[worst[0]]:.3f} ns, {len(failing)} endpoints below 0 ns; shifts are stage minus extracted slack "
          f"over the {len(worst)} worst extracted endpoints")

    print(f"{'stage':13} {'band ns':>8} {'listed':>7} {'found':>6} {'mean ns':>8} {'p95 ns':>7} {'worst ns':>9} "
          f"{'proposed':>9} {'met band, fail':>15}")
    for stage in STAGES:
        path = os.path.join(args.reports, f"{stage}_endpoints.txt")
        fallback = os.path.join(args.reports, "place_worst_endpoints.rpt")
        try:
            count = args.group_count
            if os.path.exists(path):
                listed = read_endpoints(path)
            elif stage == "place" and os.path.exists(fallback):
                listed = read_worst_endpoints(fallback)
                path = fallback
                count = 100
            else:
                listed = None
        except Unreadable as error:
            print(f"FAIL {error}")
            return 1
        if listed is None:
            misses.append(f"{TITLES[stage]} writes no endpoint list ({path}): add 'ase_write_endpoints {stage}' "
                          f"to {WRITE_POINTS[level][stage]}")
            print(f"{TITLES[stage]:13} {bands[stage]:8.2f} {'none':>7}")
            continue
        if not listed:
            misses.append(f"{path} lists no endpoint")
            continue
        if len(listed) < args.endpoints:
            misses.append(f"{path} lists only {len(listed)} endpoints, fewer than {args.endpoints}: add "
                          f"'ase_write_endpoints {stage}' to {WRITE_POINTS[level][stage]}")

        floor = list_floor(listed, count)
        shifts = [listed[endpoint] - final[endpoint] for endpoint in worst if endpoint in listed]
        absent = [endpoint for endpoint in worst if endpoint not in listed]
        if absent and floor == math.inf:
            misses.append(f"{path} holds every endpoint of its path groups but not {absent[0]}")
            continue
        bounded = [floor - final[endpoint] for endpoint in absent]
        found = len(shifts)
        shifts += bounded
        mean = sum(shifts) / len(shifts)
        largest = max(shifts)
        # The global-route band covers every shift, since the requirement judges the endpoints that met it. Placement
        # and the tree cover 95% of the shifts: the later stages repair the tail, whose shift comes from what they
        # change (the tree, the ECO's clock moves), and a band over the largest shift would repair every path for it.
        proposed = round_up(largest if stage == "global_route" else percentile(shifts, 0.95), args.step)
        bound = "*" if bounded and max(bounded) >= max(shifts[:found], default=-math.inf) else " "
        met = [endpoint for endpoint in failing if listed.get(endpoint, floor) >= bands[stage]]
        print(f"{TITLES[stage]:13} {bands[stage]:8.2f} {len(listed):7d} {found:6d} {mean:+8.3f} "
              f"{percentile(shifts, 0.95):+7.3f} {largest:+9.3f}{bound}{proposed:+9.2f} {len(met):15d}")
        if stage == "global_route":
            for endpoint in met[:10]:
                misses.append(f"{endpoint} met the global-route band of {bands[stage]:.2f} ns with "
                              f"{listed.get(endpoint, floor):.3f} ns and fails sign-off with {final[endpoint]:.3f} ns")
            if len(met) > 10:
                misses.append(f"{len(met) - 10} more endpoints met the global-route band and fail sign-off")
    print(f"proposed band: the 95th-percentile shift for placement and the clock tree, the worst shift for global "
          f"route, rounded up to {args.step:g} ns; '*' marks a worst shift that is only a lower bound, from endpoints "
          f"missing from the stage's list")

    for miss in misses:
        print(f"MISS {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
