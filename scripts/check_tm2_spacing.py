#!/usr/bin/env python3
"""Rule TM2.bR of the SG13G2 Layout Rules (section 5.25, TopMetal2) on a GDS or an OpenROAD database."""
import argparse
import bisect
import sys
from pathlib import Path

import klayout.db as kdb

RULE = 'TM2.bR'
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# kit layer table
TOPMETAL2_GDS = (134, 0)
INDUCTOR_GDS = (27, 0)

OPPOSITE = {'north': 'south', 'south': 'north', 'east': 'west', 'west': 'east'}
OUTWARD = {'north': 1, 'east': 1, 'south': -1, 'west': -1}


class Shapes:
    def __init__(self, dbu):
        self.dbu = dbu
        self.metal = kdb.Region()
        self.inductor = kdb.Region()
        self.sources = {}

    def add(self, source, box):
        self.metal.insert(box)
        self.sources[source] = self.sources.get(source, 0) + 1

    def count(self):
        return sum(self.sources.values())


def read_gds(path, top_name):
    layout = kdb.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f'no cell {top_name} in {path}')
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f'{path} has {len(tops)} top cells, name one with --top')
        top = tops[0]
    # Shapes are copied into flat regions, because a region made from the iterator reads the layout lazily.
    shapes = Shapes(layout.dbu)
    metal = layout.find_layer(*TOPMETAL2_GDS)
    if metal is not None:
        shapes.metal.insert(top.begin_shapes_rec(metal))
        shapes.sources['drawn'] = shapes.metal.count()
    inductor = layout.find_layer(*INDUCTOR_GDS)
    if inductor is not None:
        shapes.inductor.insert(top.begin_shapes_rec(inductor))
    return top.name, shapes


def read_odb(path):
    try:
        import odb
    except ImportError:
        raise RuntimeError('a database needs OpenROAD: openroad -python -exit check_tm2_spacing.py FILE.odb')
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    layer = database.getTech().findLayer('TopMetal2')
    if layer is None:
        raise ValueError('the technology has no layer TopMetal2')
    shapes = Shapes(1.0 / block.getDbUnitsPerMicron())

    def box_of(item, dx=0, dy=0):
        return kdb.Box(item.xMin() + dx, item.yMin() + dy, item.xMax() + dx, item.yMax() + dy)

    # supply wires and their vias
    for net in block.getNets():
        for swire in net.getSWires():
            for item in swire.getWires():
                if not item.isVia():
                    if item.getTechLayer() == layer:
                        shapes.add('supply wires', box_of(item))
                    continue
                via = item.getBlockVia() or item.getTechVia()
                x, y = item.getViaXY()
                for via_box in via.getBoxes():
                    if via_box.getTechLayer() == layer:
                        shapes.add('via enclosures', box_of(via_box, x, y))

    # signal wires, which the routing limits keep off this layer
    path_iterator = odb.dbWirePathItr()
    path_shape = odb.dbWirePathShape()
    wire_path = odb.dbWirePath()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        path_iterator.begin(wire)
        while path_iterator.getNextPath(wire_path):
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia() and shape.getTechLayer() == layer:
                    shapes.add('signal wires', box_of(shape))

    for term in block.getBTerms():
        for pin in term.getBPins():
            for item in pin.getBoxes():
                if item.getTechLayer() == layer:
                    shapes.add('block pins', box_of(item))

    # A macro's pins and obstructions on the layer are taken as metal, since its abstract shows no more.
    master_boxes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_boxes:
            boxes = [item for item in master.getObstructions() if item.getTechLayer() == layer]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += [item for item in mpin.getGeometry() if item.getTechLayer() == layer]
            master_boxes[master.getName()] = boxes
        for item in master_boxes[master.getName()]:
            corners = [odb.Point(item.xMin(), item.yMin()), odb.Point(item.xMax(), item.yMax())]
            for corner in corners:
                inst.getTransform().apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            shapes.add('macro shapes', kdb.Box(xs[0], ys[0], xs[1], ys[1]))
    return block.getName(), shapes


def facing_edges(polygons):
    """Every edge by the side that it faces, as (level, start, end) in database units."""
    edges = {side: [] for side in OPPOSITE}
    for polygon in polygons:
        # KLayout keeps the metal on the right of every edge, holes included.
        for edge in polygon.each_edge():
            if edge.dy() == 0:
                side = 'north' if edge.dx() > 0 else 'south'
                edges[side].append((edge.p1.y, min(edge.p1.x, edge.p2.x), max(edge.p1.x, edge.p2.x)))
            elif edge.dx() == 0:
                side = 'west' if edge.dy() > 0 else 'east'
                edges[side].append((edge.p1.x, min(edge.p1.y, edge.p2.y), max(edge.p1.y, edge.p2.y)))
            else:
                raise ValueError(f'TopMetal2 edge {edge} is not Manhattan')
    return edges


def subtract(intervals, start, end):
    kept = []
    for low, high in intervals:
        if high <= start or low >= end:
            kept.append((low, high))
            continue
        if low < start:
            kept.append((low, start))
        if high > end:
            kept.append((end, high))
    return kept


def check(shapes):
    dbu = shapes.dbu
    wide_dbu = round(WIDE_UM / dbu)
    space_dbu = round(SPACE_UM / dbu)
    run_dbu = round(RUN_UM / dbu)

    merged = shapes.metal.merged()

    # The opening by half the width keeps the parts of lines wider than 5 um. The rule does not apply in
    # inductor regions.
    half = wide_dbu // 2
    wide = (merged - shapes.inductor).sized(-half).sized(half) & merged

    metal_edges = facing_edges(merged.each())
    wide_edges = facing_edges(wide.each())
    by_level = {side: sorted(edges) for side, edges in metal_edges.items()}

    pairs = set()
    ruled_pairs = set()
    closest = None
    violations = set()
    for side, edges in wide_edges.items():
        outward = OUTWARD[side]
        boundary = by_level[side]
        facing = by_level[OPPOSITE[side]]
        levels = [level for level, _, _ in facing]
        for level, start, end in edges:
            # keep only the stretches where the wide part is the edge of the metal, with space outside it
            stretches = []
            first = bisect.bisect_left(boundary, (level,))
            for other_level, low, high in boundary[first:]:
                if other_level != level:
                    break
                if min(end, high) > max(start, low):
                    stretches.append((max(start, low), min(end, high)))

            for stretch_start, stretch_end in stretches:
                # walk outward to the nearest facing edges, each shadowing the ones behind it
                open_parts = [(stretch_start, stretch_end)]
                if outward > 0:
                    candidates = facing[bisect.bisect_right(levels, level):]
                else:
                    candidates = reversed(facing[:bisect.bisect_left(levels, level)])
                for other_level, low, high in candidates:
                    if not open_parts:
                        break
                    seen = [(max(part_low, low), min(part_high, high)) for part_low, part_high in open_parts
                            if min(part_high, high) > max(part_low, low)]
                    if not seen:
                        continue
                    gap = abs(other_level - level)
                    key = tuple(sorted([(side, level, start, end), (OPPOSITE[side], other_level, low, high)]))
                    pairs.add(key)
                    for seen_low, seen_high in seen:
                        run = seen_high - seen_low
                        open_parts = subtract(open_parts, seen_low, seen_high)
                        if run <= run_dbu:
                            continue
                        ruled_pairs.add(key)
                        closest = gap if closest is None else min(closest, gap)
                        if gap < space_dbu:
                            if side in ('north', 'south'):
                                space = (seen_low, min(level, other_level), seen_high, max(level, other_level))
                            else:
                                space = (min(level, other_level), seen_low, max(level, other_level), seen_high)
                            violations.add((gap, run, space))
    return merged.count(), wide.count(), len(pairs), len(ruled_pairs), closest, sorted(violations)


def main():
    parser = argparse.ArgumentParser(description=f'{RULE} on TopMetal2, from a GDS or an OpenROAD database')
    parser.add_argument('layout', type=Path)
    parser.add_argument('--top', help='top cell of a GDS with more than one')
    args = parser.parse_args()

    if not args.layout.is_file():
        raise FileNotFoundError(f'{args.layout} not found')
    if args.layout.suffix == '.odb':
        name, shapes = read_odb(args.layout)
    else:
        name, shapes = read_gds(args.layout, args.top)

    def um(value):
        return f'{value * shapes.dbu:.3f}'

    sources = ', '.join(f'{count} {source}' for source, count in sorted(shapes.sources.items())) or 'none'
    print(f'layout     {args.layout} ({name})')
    print(f'TopMetal2  {shapes.count()} shapes ({sources})')
    if shapes.count() == 0:
        print(f'{RULE} FAIL: no TopMetal2 shapes')
        return 1

    merged, wide, pairs, ruled_pairs, closest, violations = check(shapes)
    print(f'merged     {merged} shapes, {wide} wider than {WIDE_UM} um')
    closest_text = f'closest {um(closest)} um' if closest is not None else 'none'
    print(f'pairs      {pairs} facing pairs checked, {ruled_pairs} side by side for over {RUN_UM} um ({closest_text})')
    for gap, run, (x0, y0, x1, y1) in violations:
        print(f'violation  gap {um(gap)} um over {um(run)} um, space ({um(x0)}, {um(y0)}) to ({um(x1)}, {um(y1)})')
    if violations:
        print(f'{RULE} FAIL: {len(violations)} violations, wide lines need {SPACE_UM} um')
        return 1
    print(f'{RULE} PASS')
    return 0


if __name__ == '__main__':
    try:
        status = main()
    except Exception as error:
        print(f'{RULE} FAIL: {type(error).__name__}: {error}')
        status = 1
    sys.exit(status)
