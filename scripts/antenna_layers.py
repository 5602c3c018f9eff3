"""Antenna ratios of a routed database, reading each net's connectivity layer by layer (openroad -python).

The router's antenna check (check_antennas) counts a diode or driver on a net as protecting every gate of that net
at every layer, also where only a higher metal joins it. The kit's deck does the same; the project's strict copy of
the deck (scripts/antenna_strict.py) does not, and it fails gates that the router's check passes: in build rel_16 a
register's scan data pin at 200.9 whose driver is joined above Metal4, in rel_17 and rel_18 the gate behind a
partition input at 1898.5 whose diode is joined above Metal4, in rel_19 a hold cell at 200.3 whose diode is joined
above Metal2. This script reads the routed wires of every signal net from the database and forms the ratios as the
strict deck does: for each routing layer L from Metal1 up, the net's wires on layers up to L and the vias between
them split it into parts; a gate's ratio on L is the metal of layer L in its part over the gate area of that part,
and 0 where the part holds a diode or driver with over 0.16 um2 of diffusion; its cumulative ratio on L is the sum
of its ratios on Metal1 to L. A gate whose largest cumulative ratio reaches --limit times (1 - --margin/100) is
listed.

Pin areas come from the LEF (ANTENNAGATEAREA, ANTENNADIFFAREA). A hardened block's abstract holds none, so each
input pin of a block counts as one hidden gate of --hidden-gate um2 and each output pin as no diffusion. Metal area
is the sum of the wire rectangles' areas, where overlaps count twice; the cells' own Metal1 and the router's small
patch rectangles are left out, and stacked vias at one point join the layers between them. The figure is a screen
for the strict deck, not a copy of it. It judges nothing: it lists, and it is no part of make signoff. On the
final tops of builds rel_16, rel_18 and rel_19 (runs/top_antenna_layers.rst) it listed 3, 4 and 8 gate pins at 160
or more, among them each gate that the strict deck failed: 199.9 where the deck read 200.9, 2039.2 for 1898.5,
197.6 for 200.3. tests/antenna_layers/run.py (make checks-test) runs it on two small routed databases, one whose
diode is joined above the long wire's layer and one joined at it, and on two bad inputs.

Usage: openroad -python -exit scripts/antenna_layers.py --database DB [--nets NAME ...] [--margin 20] [--out FILE]
"""

import argparse
import os
import sys

import odb
from openroad import Design, Tech


class Unreadable(Exception):
    pass


class Parts:
    def __init__(self, count):
        self.up = list(range(count))

    def find(self, a):
        while self.up[a] != a:
            self.up[a] = self.up[self.up[a]]
            a = self.up[a]
        return a

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.up[a] = b


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def net_shapes(net, level_of):
    """Metal rectangles (level, box) and vias (bottom level, top level, x, y) of a net's routed wire."""
    wire = net.getWire()
    rects, vias = [], []
    if wire is None:
        return rects, vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    raise Unreadable(f"net {net.getName()}: a via without a master")
                bottom, top = level_of(via.getBottomLayer()), level_of(via.getTopLayer())
                if bottom is None or top is None:
                    raise Unreadable(f"net {net.getName()}: via {via.getName()} off the routing layers")
                vias.append((bottom, top, piece.point.x(), piece.point.y()))
            else:
                level = level_of(piece.layer)
                if level is None:
                    raise Unreadable(f"net {net.getName()}: a wire on {piece.layer.getName()}, off the routing layers")
                rects.append((level, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return rects, vias


def pin_of(iterm, level_of, hidden_gate):
    """(level, box, gate um2, diffusion um2, name) of one instance pin."""
    mterm = iterm.getMTerm()
    inst = iterm.getInst()
    level = None
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is not None and level_of(layer) is not None:
                level = level_of(layer) if level is None else min(level, level_of(layer))
    if level is None:
        return None
    bbox = iterm.getBBox()
    box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    name = f"{inst.getName()}/{mterm.getName()}"
    if inst.getMaster().isBlock():
        gate = hidden_gate if iterm.isInputSignal() else 0.0
        return level, box, gate, 0.0, name
    model = mterm.getDefaultAntennaModel()
    gate = sum(area for area, _ in model.getGateArea()) if model is not None and model.getGateArea() else 0.0
    diff = sum(area for area, _ in mterm.getDiffArea()) if mterm.getDiffArea() else 0.0
    return level, box, gate, diff, name


def net_ratios(net, level_of, top_level, hidden_gate, scale):
    """Largest cumulative ratio of each gate pin of a net: {pin: (ratio, level)}."""
    rects, vias = net_shapes(net, level_of)
    if not rects:
        return {}
    pins = []
    for iterm in net.getITerms():
        pin = pin_of(iterm, level_of, hidden_gate)
        if pin is not None and (pin[2] > 0 or pin[3] > 0):
            pins.append(pin)
    if not any(pin[2] > 0 for pin in pins):
        return {}
    count = len(rects) + len(vias) + len(pins)
    best = {}
    cumulative = {}
    for level in range(1, top_level + 1):
        parts = Parts(count)
        live_rects = [i for i, (l, _) in enumerate(rects) if l <= level]
        for a in range(len(live_rects)):
            la, ba = rects[live_rects[a]]
            for b in range(a + 1, len(live_rects)):
                lb, bb = rects[live_rects[b]]
                if la == lb and overlaps(ba, bb):
                    parts.join(live_rects[a], live_rects[b])
        for v, (bottom, top, x, y) in enumerate(vias):
            if top > level:
                continue
            node = len(rects) + v
            for i in live_rects:
                l, box = rects[i]
                if l in (bottom, top) and inside(box, x, y):
                    parts.join(node, i)
        # stacked vias meet on the layer between them, where the router may draw no rectangle
        live_vias = [v for v, via in enumerate(vias) if via[1] <= level]
        for a in range(len(live_vias)):
            va = vias[live_vias[a]]
            for b in range(a + 1, len(live_vias)):
                vb = vias[live_vias[b]]
                if va[2:] == vb[2:] and {va[0], va[1]} & {vb[0], vb[1]}:
                    parts.join(len(rects) + live_vias[a], len(rects) + live_vias[b])
        for p, (pl, pbox, _, _, _) in enumerate(pins):
            node = len(rects) + len(vias) + p
            if pl > level:
                continue
            for i in live_rects:
                l, box = rects[i]
                if l == pl and overlaps(box, pbox):
                    parts.join(node, i)
            for v, (bottom, top, x, y) in enumerate(vias):
                if bottom == pl and top <= level and inside(pbox, x, y):
                    parts.join(node, len(rects) + v)
        metal = {}
        gates = {}
        diodes = {}
        for i in live_rects:
            l, box = rects[i]
            if l == level:
                root = parts.find(i)
                metal[root] = metal.get(root, 0.0) + (box[2] - box[0]) * (box[3] - box[1]) * scale * scale
        for p, (pl, _, gate, diff, _) in enumerate(pins):
            if pl > level:
                continue
            root = parts.find(len(rects) + len(vias) + p)
            gates[root] = gates.get(root, 0.0) + gate
            if diff > 0.16:
                diodes[root] = True
        for p, (pl, _, gate, _, name) in enumerate(pins):
            if gate <= 0:
                continue
            ratio = 0.0
            if pl <= level:
                root = parts.find(len(rects) + len(vias) + p)
                if not diodes.get(root) and gates.get(root, 0.0) > 0:
                    ratio = metal.get(root, 0.0) / gates[root]
            cumulative[name] = cumulative.get(name, 0.0) + ratio
            if name not in best or cumulative[name] > best[name][0]:
                best[name] = (cumulative[name], level)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True)
    parser.add_argument("--nets", nargs="*", help="only these nets")
    parser.add_argument("--limit", type=float, default=200.0, help="the cumulative metal ratio's limit")
    parser.add_argument("--margin", type=float, default=20.0, help="list gates within this percentage of the limit")
    parser.add_argument("--hidden-gate", type=float, default=0.1, help="gate area in um2 behind a block's input")
    parser.add_argument("--top-layer", default="Metal5")
    parser.add_argument("--out")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL {args.database} does not exist")
        return 1
    tech_handle = Tech()  # the design needs it alive
    design = Design(tech_handle)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        print(f"FAIL {args.database} holds no block")
        return 1
    scale = 1.0 / block.getDbUnitsPerMicron()
    tech = block.getTech()
    levels = {}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            levels[layer.getName()] = layer.getRoutingLevel()
    if args.top_layer not in levels:
        print(f"FAIL no routing layer {args.top_layer}")
        return 1

    def level_of(layer):
        return levels.get(layer.getName())

    top_level = levels[args.top_layer]
    threshold = args.limit * (1 - args.margin / 100.0)
    if args.nets:
        nets = []
        for name in args.nets:
            net = block.findNet(name)
            if net is None:
                print(f"FAIL no net {name}")
                return 1
            nets.append(net)
    else:
        nets = [net for net in block.getNets() if net.getSigType() == "SIGNAL"]
    listed = []
    routed = 0
    try:
        for net in nets:
            if net.getWire() is None:
                continue
            routed += 1
            for pin, (ratio, level) in net_ratios(net, level_of, top_level, args.hidden_gate, scale).items():
                if ratio >= threshold or args.nets:
                    listed.append((ratio, pin, net.getName(), level))
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    listed.sort(reverse=True)
    lines = [f"{ratio:9.1f}  {pin}  net {net}  layer {level}" for ratio, pin, net, level in listed]
    text = "\n".join(lines)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text + "\n")
    else:
        print(text)
    over = sum(1 for ratio, _, _, _ in listed if ratio >= threshold)
    print(f"antenna_layers: {routed} routed nets read, {over} gate pins at or over {threshold:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
