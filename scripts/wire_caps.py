#!/usr/bin/env python3
"""Wire capacitance model of the merged estimate at global route, and its fit to a routed build's extraction.

The merged estimate (scripts/merge_parasitics.py) times short nets on the placement estimate (a Steiner tree with
the platform's wire capacitance a um) and long nets on the global router's wire with the level's layer table. A
level's wire_caps.txt corrects both where its fit says so:

  short_net_factor K
      the placement estimate of every net under the merge threshold is multiplied by K: the least-squares ratio of
      those nets' extracted wire capacitance to their placement estimate.
  layer NAME BASE PER_USE
      for nets at or over the threshold: the capacitance a um of the net's global-route wire on layer NAME is
      BASE + PER_USE * U (pF/um), where U is the mean use of the gcells that the net's guides cross on that
      layer: the global router's usage over its capacity in each gcell (a gcell without capacity counts as full,
      and use is taken at most 2). Coupling to the wires beside a net is most of its capacitance and grows with
      the share of the tracks beside it that are taken, which a layer table, one figure a layer, does not see.
      The net's global-route estimate is scaled by this model's capacitance over the layer table's for the same
      lengths. With no layer lines, long nets keep the global-route estimate unchanged.

A guide's length is its long side less one gcell pitch (the router joins gcell centres), as in
scripts/rc_layers.py. The guides of every net come from a file that ase_merged_estimate writes ('# dbu D pitch P
x0 X y0 Y', then 'NET LAYER XMIN YMIN XMAX YMAX' in database units), and the gcells' capacity and usage from
another ('# columns C rows R', then 'LAYER COLUMN ROW CAPACITY USAGE' for every gcell of each layer). In
wire_caps.txt, lines starting with '#' are comments. A line of any of the three files that does not read as above
stops every user of the file.

Run as a script, it fits the model to one routed build (its guides at global route, its placement estimate, and
its extraction) and writes the file:

  wire_caps.py fit --database ODB --nets RC_NETS --placement SPEF --extracted SPEF --lengths L [--layers] --out F

--database is the build's global-routed database, read for its guides and gcells (under openroad -python).
--nets is the build's rc_nets.txt (make top-rc or part-rc: each long net's extracted wire capacitance); --layers
fits the layer lines as well, by exact non-negative least squares over the long nets.
"""

import argparse
import itertools
import os
import sys
from collections import defaultdict

import numpy

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


class Unreadable(Exception):
    pass


def read_wire_caps(path):
    """The short-net factor and the layer lines {layer: (base, per_use)} in pF/um."""
    factor = None
    layers = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    if fields[0] == "short_net_factor" and len(fields) == 2 and factor is None:
                        factor = float(fields[1])
                        if not 0.5 < factor < 2.0:
                            raise Unreadable(f"{path}:{number}: short-net factor {factor} out of range")
                        continue
                    if fields[0] == "layer" and len(fields) == 4 and fields[1] not in layers:
                        base, per_use = float(fields[2]), float(fields[3])
                        if base < 0 or per_use < 0 or base + per_use <= 0:
                            raise Unreadable(f"{path}:{number}: negative or zero capacitance on {fields[1]}")
                        layers[fields[1]] = (base, per_use)
                        continue
                except ValueError:
                    pass
                raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if factor is None:
        raise Unreadable(f"{path} gives no short_net_factor")
    return factor, layers


class Grid:
    """Database units a micron, gcell pitch and origin."""
    def __init__(self, dbu, pitch, x0, y0):
        self.dbu, self.pitch, self.x0, self.y0 = dbu, pitch, x0, y0


def read_guides(path):
    """Guides a net as (layer, x0, y0, x1, y1) in database units, and the Grid from the file's first line
    ('# dbu D pitch P x0 X y0 Y')."""
    guides = defaultdict(list)
    grid = None
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields:
                    continue
                if number == 1 and fields[0] == "#":
                    if len(fields) == 9 and fields[1:8:2] == ["dbu", "pitch", "x0", "y0"]:
                        try:
                            grid = Grid(*(int(value) for value in fields[2:9:2]))
                            continue
                        except ValueError:
                            pass
                    raise Unreadable(f"{path}:1: unparsed header '{line.strip()}'")
                if len(fields) != 6:
                    raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
                try:
                    box = tuple(int(value) for value in fields[2:])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
                guides[fields[0]].append((fields[1],) + box)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if grid is None or grid.dbu <= 0 or grid.pitch <= 0:
        raise Unreadable(f"{path} has no header '# dbu D pitch P x0 X y0 Y'")
    if not guides:
        raise Unreadable(f"{path} lists no guide")
    return guides, grid


class Gcells:
    """Capacity and usage of each gcell a layer, {(layer, column, row): (capacity, usage)}, on a grid of
    columns x rows."""
    def __init__(self, data, columns, rows):
        self.data, self.columns, self.rows = data, columns, rows


def read_gcells(path):
    """A gcell list: '# columns C rows R', then 'LAYER COLUMN ROW CAPACITY USAGE' for every gcell of each layer
    that it lists."""
    data = {}
    columns = rows = None
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields:
                    continue
                if number == 1:
                    if fields[:2] == ["#", "columns"] and len(fields) == 5 and fields[3] == "rows" and \
                            fields[2].isdigit() and fields[4].isdigit():
                        columns, rows = int(fields[2]), int(fields[4])
                        continue
                    raise Unreadable(f"{path}:1: no header '# columns C rows R'")
                try:
                    if len(fields) != 5:
                        raise ValueError
                    cell = (fields[0], int(fields[1]), int(fields[2]))
                    if not (0 <= cell[1] < columns and 0 <= cell[2] < rows) or cell in data:
                        raise ValueError
                    data[cell] = (float(fields[3]), float(fields[4]))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed, repeated or off-grid line '{line.strip()}'")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not data:
        raise Unreadable(f"{path} lists no gcell")
    layers = {cell[0] for cell in data}
    if len(data) != len(layers) * columns * rows:
        raise Unreadable(f"{path} lists {len(data)} gcells, not {columns} x {rows} for each of {len(layers)} layers")
    return Gcells(data, columns, rows)


def read_database(path, layers=LAYERS):
    """Guides, Grid and gcells of a global-routed OpenROAD database (run under openroad -python)."""
    import odb
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        raise Unreadable(f"cannot read {path}")
    block = database.getChip().getBlock()
    gcell_grid = block.getGCellGrid()
    columns = gcell_grid.getGridX() if gcell_grid is not None else []
    rows = gcell_grid.getGridY() if gcell_grid is not None else []
    if len(columns) < 2 or len(rows) < 2:
        raise Unreadable(f"{path} has no gcell grid")
    grid = Grid(block.getDbUnitsPerMicron(), columns[1] - columns[0], columns[0], rows[0])
    guides = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            guides[net.getName()].append((guide.getLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not guides:
        raise Unreadable(f"{path} holds no route guide")
    data = {}
    for name in layers:
        layer = database.getTech().findLayer(name)
        for column in range(len(columns)):
            for row in range(len(rows)):
                data[(name, column, row)] = (float(gcell_grid.getCapacity(layer, column, row)),
                                             float(gcell_grid.getUsage(layer, column, row)))
    return guides, grid, Gcells(data, len(columns), len(rows))


def _cells(guide, grid, last_column, last_row):
    """The gcells that a guide covers. The last column and row of the grid take what lies beyond them, since the
    router's last gcell on each side is as wide as the remainder of the core."""
    layer, x0, y0, x1, y1 = guide
    def index(low, high, origin, last):
        return min(max((low - origin) // grid.pitch, 0), last), min(max((high - 1 - origin) // grid.pitch, 0), last)
    first_c, last_c = index(x0, x1, grid.x0, last_column)
    first_r, last_r = index(y0, y1, grid.y0, last_row)
    return [(layer, column, row) for column in range(first_c, max(first_c, last_c) + 1)
            for row in range(first_r, max(first_r, last_r) + 1)]


def use(gcell):
    capacity, usage = gcell
    return min(usage / capacity, 2.0) if capacity > 0 else 1.0


def features(guides, grid, gcells, names):
    """For each net in names: {layer: (guide length in um, mean use of the gcells that its guides cross)}."""
    last_column, last_row = gcells.columns - 1, gcells.rows - 1
    found = {}
    for name in names:
        lengths = defaultdict(float)
        uses = defaultdict(list)
        for guide in guides.get(name, ()):
            span = max(guide[3] - guide[1], guide[4] - guide[2]) - grid.pitch
            if span <= 0:
                continue
            lengths[guide[0]] += span / grid.dbu
            if guide[0] not in LAYERS:
                continue
            for cell in _cells(guide, grid, last_column, last_row):
                if cell not in gcells.data:
                    raise Unreadable(f"net {name} crosses gcell {cell}, which the gcell list does not hold")
                uses[guide[0]].append(use(gcells.data[cell]))
        found[name] = {layer: (lengths[layer], float(numpy.mean(uses[layer]))) for layer in lengths if layer in LAYERS}
    return found


def model_capacitance(net_features, layers):
    """The model's wire capacitance of one net in pF; layers outside the model count nothing."""
    return sum(length * (layers[layer][0] + layers[layer][1] * gcell_use)
               for layer, (length, gcell_use) in net_features.items() if layer in layers)


def table_capacitance(net_features, table):
    """The layer table's capacitance of the same guide lengths, in pF (table: {layer: pF/um})."""
    return sum(length * table[layer] for layer, (length, _) in net_features.items() if layer in table)


def fit_non_negative(matrix, values):
    """Exact non-negative least squares for a few unknowns: every subset of columns is tried, and the best
    solution that keeps all of its columns positive wins."""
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


def _spef_totals(path):
    """Each net's total capacitance in pF from a SPEF file."""
    units = {"FF": 1e-3, "PF": 1.0}
    unit = None
    names = {}
    totals = {}
    in_names = False
    try:
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "*C_UNIT":
                    unit = float(fields[1]) * units[fields[2].upper()]
                elif fields[0] == "*NAME_MAP":
                    in_names = True
                elif in_names and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                elif fields[0] == "*D_NET":
                    in_names = False
                    if unit is None:
                        raise Unreadable(f"{path} gives no *C_UNIT before its first net")
                    totals[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2]) * unit
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not totals:
        raise Unreadable(f"{path} holds no net")
    return totals


def fit(args):
    guides, grid, gcells = read_database(args.database)
    plain = {name.replace("\\", ""): name for name in guides}
    placement = _spef_totals(args.placement)
    extracted = _spef_totals(args.extracted)
    lengths = {}
    with open(args.lengths) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2:
                lengths[fields[0].replace("\\", "")] = float(fields[1])
    short = [name for name, length in lengths.items()
             if length < args.threshold and name in placement and name in extracted]
    if not short:
        raise Unreadable("no short net is in both SPEF files")
    estimate = numpy.array([placement[name] for name in short])
    routed = numpy.array([extracted[name] for name in short])
    factor = float(estimate @ routed / (estimate @ estimate))
    lines = [f"# Generated by scripts/wire_caps.py fit (make {args.target}); do not edit. Fitted on {args.label}:",
             f"# guides and gcells of {os.path.basename(args.database)}, placement estimate {os.path.basename(args.placement)}, "
             f"extraction {os.path.basename(args.extracted)}",
             f"# {len(short)} nets under {args.threshold:g} um of guides: {estimate.sum() * 1e3:.0f} fF estimated, "
             f"{routed.sum() * 1e3:.0f} fF extracted",
             f"short_net_factor {factor:.4f}"]
    if args.layers:
        long_nets = []
        with open(args.nets) as file:
            for line in file:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                values = dict(field.split("=", 1) for field in fields[1:] if "=" in field)
                if "extracted" in values and fields[0] in plain:
                    long_nets.append((plain[fields[0]], float(values["extracted"]) * 1e-3))
        found = features(guides, grid, gcells, [name for name, _ in long_nets])
        matrix = numpy.array([[value for layer in LAYERS
                               for value in (found[name].get(layer, (0.0, 0.0))[0],
                                             found[name].get(layer, (0.0, 0.0))[0] *
                                             found[name].get(layer, (0.0, 0.0))[1])]
                              for name, _ in long_nets])
        values = numpy.array([capacitance for _, capacitance in long_nets])
        coefficients = fit_non_negative(matrix, values)
        errors = matrix @ coefficients - values
        lines.append(f"# {len(long_nets)} nets over 100 um of route: rms error {numpy.sqrt(numpy.mean(errors ** 2)) * 1e3:.2f} "
                     f"fF a net; layer NAME BASE PER_USE in pF/um")
        for index, layer in enumerate(LAYERS):
            lines.append(f"layer {layer} {coefficients[2 * index]:.4E} {coefficients[2 * index + 1]:.4E}")
    with open(args.out + ".partial", "w") as file:
        file.write("\n".join(lines) + "\n")
    read_wire_caps(args.out + ".partial")
    os.replace(args.out + ".partial", args.out)
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("fit")
    command.add_argument("--database", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--placement", required=True)
    command.add_argument("--extracted", required=True)
    command.add_argument("--lengths", required=True)
    command.add_argument("--threshold", type=float, default=100.0)
    command.add_argument("--layers", action="store_true")
    command.add_argument("--label", required=True, help="the build fitted on, for the file's header")
    command.add_argument("--target", required=True, help="the make target that runs the fit, for the header")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return fit(args)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
