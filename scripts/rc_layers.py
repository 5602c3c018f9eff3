import argparse
import os
import sys
from collections import defaultdict

import odb


def fail(message):
    print(f"rc_layers: FAIL {message}")
    sys.exit(1)


def open_block(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        fail(f"cannot read {path}")
    return database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def signal_nets(block):
    return {plain(net.getName()): net for net in block.getNets() if net.getSigType() == "SIGNAL"}


# A guide spans the gcells that its route segment joins, and the segment runs from the first gcell's centre to
# the last one's, so one gcell pitch is taken off. A guide of one gcell holds a via only.
def guide_lengths(net, pitch, scale):
    lengths = defaultdict(float)
    for guide in net.getGuides():
        box = guide.getBox()
        length = max(box.dx(), box.dy()) - pitch
        if length > 0:
            lengths[guide.getLayer().getName()] += length / scale
    return lengths


def routed_lengths(net, scale):
    lengths = defaultdict(float)
    vias = defaultdict(int)
    wire = net.getWire()
    if wire is None:
        return lengths, vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                cut = via.getBottomLayer().getUpperLayer() if via is not None else None
                vias[cut.getName() if cut is not None else "via"] += 1
            else:
                length = abs(shape.point.getX() - previous.getX()) + abs(shape.point.getY() - previous.getY())
                lengths[shape.layer.getName()] += length / scale
            previous = shape.point
    return lengths, vias


# total capacitance and summed resistance of every net in a SPEF file, in fF and ohm
def read_spef(path):
    units = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
    capacitance_unit = resistance_unit = None
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                capacitance_unit = float(fields[1]) * units[fields[2].upper()]
            elif key == "*R_UNIT":
                resistance_unit = float(fields[1]) * units[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = plain(fields[1])
            elif key == "*D_NET":
                if capacitance_unit is None or resistance_unit is None:
                    fail(f"{path} gives no *C_UNIT or *R_UNIT before its first net")
                current = names.get(fields[1], plain(fields[1]))
                nets[current] = [float(fields[2]) * capacitance_unit, 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = None
            elif key == "*END":
                current = section = None
            elif section == "res" and current is not None:
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line '{line.strip()}'")
                nets[current][1] += float(fields[3]) * resistance_unit
    if not nets:
        fail(f"{path} holds no net")
    return nets


def read_estimates(path):
    estimates = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 2:
                estimates[plain(fields[0])] = float(fields[1])
    return estimates


def main():
    parser = argparse.ArgumentParser(description="Per-net wire lengths a layer at global and detailed route, "
                                                 "with estimated and extracted parasitics.")
    parser.add_argument("--global-route", required=True, help="database after global routing")
    parser.add_argument("--final", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the routed database, slow corner")
    parser.add_argument("--estimates", required=True,
                        help="the flow's global_route_net_caps.txt (estimate_parasitics -global_routing, slow)")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.global_route, args.final, args.spef, args.estimates):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    routed_block = open_block(args.final)
    scale = routed_block.getDbUnitsPerMicron()
    extracted = read_spef(args.spef)
    estimates = read_estimates(args.estimates)
    if not estimates:
        fail(f"{args.estimates} lists no net")

    selected = {}
    for name, net in signal_nets(routed_block).items():
        lengths, vias = routed_lengths(net, scale)
        if sum(lengths.values()) > args.min_length:
            selected[name] = (lengths, vias)
    if not selected:
        fail(f"no signal net in {args.final} has over {args.min_length} um of route")

    global_block = open_block(args.global_route)
    grid = global_block.getGCellGrid()
    if grid is None or len(grid.getGridX()) < 2:
        fail(f"{args.global_route} has no gcell grid")
    pitch = grid.getGridX()[1] - grid.getGridX()[0]
    global_nets = signal_nets(global_block)

    with open(args.out, "w") as file:
        file.write(f"# global_route {args.global_route}\n# final {args.final}\n# spef {args.spef}\n"
                   f"# estimates {args.estimates}\n# gcell {pitch / scale:g} um, nets over {args.min_length:g} um\n")
        for name in sorted(selected):
            lengths, vias = selected[name]
            fields = [name]
            if name in extracted:
                fields += [f"extracted={extracted[name][0]:.4f}", f"resistance={extracted[name][1]:.3f}"]
            if name in estimates:
                fields.append(f"estimate={estimates[name]:.4f}")
            if name in global_nets:
                for layer, length in sorted(guide_lengths(global_nets[name], pitch, scale).items()):
                    fields.append(f"gr:{layer}={length:.2f}")
            for layer, length in sorted(lengths.items()):
                fields.append(f"dr:{layer}={length:.2f}")
            for cut, count in sorted(vias.items()):
                fields.append(f"via:{cut}={count}")
            file.write(" ".join(fields) + "\n")
    print(f"rc_layers: {len(selected)} signal nets over {args.min_length:g} um written to {args.out}")


if __name__ == "__main__":
    main()
