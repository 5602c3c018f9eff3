"""Holds the placed partition and the flow's settings to the floorplan and scan targets.

Run it under OpenROAD's Python from the project's root: openroad -python scripts/check_floorplan_part.py ODB
"""
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION_TARGET = 52.0
PIN_LAYER = 'Metal3'
SCAN_CHAINS = 4
BANK_COUNT = 4


def read_tcl_array(path, array):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*set\s+(?:::)?' + array + r'\((\w+)\)\s+(.*?)\s*$', line)
        if match:
            values[match.group(1)] = match.group(2).strip('{}')
    return values


class Check:
    def __init__(self):
        self.failures = 0

    def require(self, condition, message):
        print(('pass ' if condition else 'FAIL ') + message)
        if not condition:
            self.failures += 1


def main():
    odb_path = sys.argv[1]
    settings = read_tcl_array(ROOT / 'flow' / 'ase_part' / 'settings.tcl', 'part')
    tech = read_tcl_array(ROOT / 'build' / 'common' / 'tech' / 'settings.tcl', 'tech')
    limits = tomllib.loads((ROOT / 'signoff' / 'ase_part.limits.toml').read_text())
    route_layers = (ROOT / 'build' / 'common' / 'tech' / 'route_layers.tcl').read_text()

    db = odb.read_db(odb.dbDatabase.create(), odb_path)
    block = db.getChip().getBlock()
    tech_db = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    check = Check()

    def microns(value):
        return value / dbu

    def level(name):
        return tech_db.findLayer(name).getRoutingLevel()

    # settings against the targets
    check.require(float(settings['utilization']) == UTILIZATION_TARGET,
                  f'flow targets {settings["utilization"]}% utilization (target {UTILIZATION_TARGET}%)')
    check.require(settings['pin_layer'] == PIN_LAYER and settings['pin_edge'] == 'west',
                  f'flow puts the ports on the {settings["pin_edge"]} edge on {settings["pin_layer"]}')
    check.require(int(settings['scan_chains']) == SCAN_CHAINS, f'flow stitches {settings["scan_chains"]} chains')
    top_layer = limits['routing']['top_layer']
    top_supply_layer = limits['routing']['top_supply_layer']
    signal_range = re.search(r'-signal\s+(\S+)-(\S+)', route_layers)
    clock_range = re.search(r'-clock\s+(\S+)-(\S+)', route_layers)
    check.require(signal_range is not None and level(signal_range.group(2)) <= level(top_layer)
                  and clock_range is not None and level(clock_range.group(2)) <= level(top_layer),
                  f'routing layers {signal_range and signal_range.group(0)} {clock_range and clock_range.group(0)} '
                  f'stay at or below {top_layer}')
    check.require(tech['max_signal_layer'] == top_layer, f'technology set-up ends signals on {tech["max_signal_layer"]}')
    check.require(settings['supply_pin_layer'] == top_supply_layer, f'supply pins planned on {settings["supply_pin_layer"]}')

    # outline
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f'info die {microns(die.dx()):.2f} x {microns(die.dy()):.2f} um, aspect {die.dx() / die.dy():.2f}')

    # banks
    insts = list(block.getInsts())
    banks = [inst for inst in insts if inst.getMaster().isBlock()]
    check.require(len(banks) == BANK_COUNT, f'{len(banks)} capture banks')
    north = [bank for bank in banks if bank.getBBox().yMax() == core.yMax()]
    south = [bank for bank in banks if bank.getBBox().yMin() == core.yMin()]
    check.require(len(north) == 2 and all(bank.getOrient() == 'R0' for bank in north),
                  'two banks flush with the north core edge, R0 (pins south)')
    check.require(len(south) == 2 and all(bank.getOrient() == 'MX' for bank in south),
                  'two banks flush with the south core edge, MX (pins north)')
    for row in (north, south):
        edges = sorted(bank.getBBox().xMin() for bank in row) + sorted(bank.getBBox().xMax() for bank in row)
        check.require(len(row) == 2 and edges[0] == core.xMin() and edges[-1] == core.xMax(),
                      'each row of banks spans the core from its west to its east edge')
    check.require(all(bank.getPlacementStatus() in ('FIRM', 'LOCKED') for bank in banks), 'banks are fixed')

    # keep-outs
    halo_x = round(float(settings['halo_x']) * dbu)
    halo_y = round(float(settings['halo_y']) * dbu)
    keepouts = []
    for bank in banks:
        box = bank.getBBox()
        keepouts.append((max(box.xMin() - halo_x, core.xMin()), max(box.yMin() - halo_y, core.yMin()),
                         min(box.xMax() + halo_x, core.xMax()), min(box.yMax() + halo_y, core.yMax())))
    intruders = []
    cell_area = 0
    unplaced = []
    for inst in insts:
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        cell_area += box.getDX() * box.getDY()
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(inst.getName())
    check.require(not unplaced, f'every cell is placed ({len(unplaced)} not)')
    check.require(not intruders, f'no cell in a bank keep-out of {settings["halo_x"]} x {settings["halo_y"]} um '
                  f'({len(intruders)} found{", e.g. " + intruders[0] if intruders else ""})')
    rows_in_keepouts = [row.getName() for row in block.getRows()
                        for x0, y0, x1, y1 in keepouts
                        if row.getBBox().xMin() < x1 and row.getBBox().xMax() > x0
                        and row.getBBox().yMin() < y1 and row.getBBox().yMax() > y0]
    check.require(not rows_in_keepouts, 'no placement row in a keep-out')

    keepout_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in keepouts)
    utilization = 100.0 * cell_area / (core.dx() * core.dy() - keepout_area)
    tolerance = float(settings['utilization_tolerance'])
    check.require(abs(utilization - UTILIZATION_TARGET) <= tolerance,
                  f'utilization {utilization:.2f}% within {tolerance} points of {UTILIZATION_TARGET}%')

    # read registers under their bank's output pins
    row_height = float(tech['row_height'])
    far = []
    read_registers = 0
    for bank in banks:
        for pin in bank.getITerms():
            if not pin.isOutputSignal() or pin.getNet() is None:
                continue
            found, pin_x, pin_y = pin.getAvgXY()
            for load in pin.getNet().getITerms():
                if not load.isInputSignal() or load.getMTerm().getName() != 'D':
                    continue
                read_registers += 1
                box = load.getInst().getBBox()
                across = abs((box.xMin() + box.xMax()) / 2 - pin_x)
                down = abs((box.yMin() + box.yMax()) / 2 - pin_y)
                # two rows, and up to a third that the row grid may leave between the keep-out and the first row
                if across > box.getDX() or down > halo_y + 3 * row_height * dbu:
                    far.append(load.getInst().getName())
    check.require(read_registers == 64 * len(banks) and not far,
                  f'{read_registers} read registers under their bank pins, in the two rows at the pin edge '
                  f'({len(far)} not{", e.g. " + far[0] if far else ""})')

    # pins
    band_low = max(bank.getBBox().yMax() for bank in south) + halo_y if south else core.yMin()
    band_high = min(bank.getBBox().yMin() for bank in north) - halo_y if north else core.yMax()
    misplaced = []
    supply_layers = set()
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ('POWER', 'GROUND'):
            supply_layers.update(box.getTechLayer().getName() for box in boxes)
            continue
        good = boxes and all(box.getTechLayer().getName() == PIN_LAYER and box.xMin() == die.xMin()
                             and box.yMin() >= band_low and box.yMax() <= band_high for box in boxes)
        if not good:
            misplaced.append(bterm.getName())
    check.require(not misplaced, f'every signal port on the west edge, on {PIN_LAYER}, between the banks '
                  f'({len(misplaced)} not{", e.g. " + misplaced[0] if misplaced else ""})')
    check.require(supply_layers == {top_supply_layer}, f'supply pins on {sorted(supply_layers)}')

    # grid layers
    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() in ('POWER', 'GROUND'):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        grid_layers.add(wire.getTechLayer().getName())
    check.require(grid_layers <= {'Metal1', 'Metal5', top_supply_layer} and 'Metal5' in grid_layers
                  and top_supply_layer in grid_layers,
                  f'grid on {sorted(grid_layers)}: Metal1 rails, Metal5 over the banks, {top_supply_layer} straps')

    # scan chains, through the buffers that repair put on their nets
    def buffered(net):
        nets = {net.getId()}
        frontier = [net]
        while frontier:
            for iterm in frontier.pop().getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.isInputSignal() and re.match(r'sg13g2_(buf|dlygate)', master):
                    for output in iterm.getInst().getITerms():
                        if output.isOutputSignal() and output.getNet() is not None \
                                and output.getNet().getId() not in nets:
                            nets.add(output.getNet().getId())
                            frontier.append(output.getNet())
        return nets

    scan_enable = buffered(block.findNet('scan_en'))
    registers = {inst.getName(): inst for inst in insts if inst.findITerm('SCD') is not None}
    clock_gates = [inst for inst in insts if inst.getMaster().getName() == 'sg13g2_slgcp_1']
    plain = [inst.getName() for inst in insts
             if not inst.getMaster().isBlock() and inst.findITerm('SCD') is None
             and inst.findITerm('CLK') is not None and inst.findITerm('GCLK') is None]
    check.require(not plain, f'every register is a scan register ({len(plain)} not'
                  f'{", e.g. " + plain[0] if plain else ""})')
    def enabled(inst):
        net = inst.findITerm('SCE').getNet()
        return net is not None and net.getId() in scan_enable

    check.require(all(enabled(inst) for inst in registers.values()), 'every scan register takes scan_en')
    check.require(all(enabled(inst) for inst in clock_gates),
                  f'all {len(clock_gates)} clock gates take their test enable from scan_en')

    next_register = {}
    for inst in registers.values():
        net = inst.findITerm('SCD').getNet()
        if net is not None:
            next_register.setdefault(net.getId(), []).append(inst)
    lengths = []
    visited = set()
    for chain in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f'scan_in[{chain}]')
        scan_out = block.findBTerm(f'scan_out[{chain}]')
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            check.require(False, f'chain {chain} has its ports')
            continue
        net = scan_in.getNet()
        length = 0
        broken = False
        while True:
            followers = [register for reached in buffered(net) for register in next_register.get(reached, [])]
            if len(followers) != 1 or followers[0].getName() in visited:
                broken = len(followers) > 1 or (followers and followers[0].getName() in visited)
                break
            register = followers[0]
            visited.add(register.getName())
            length += 1
            net = register.findITerm('Q').getNet()
            if net is None:
                broken = True
                break
        ends = scan_out.getNet() is not None and net is not None and scan_out.getNet().getId() in buffered(net)
        check.require(not broken and ends and length > 0,
                      f'chain {chain} runs from scan_in[{chain}] through {length} registers to scan_out[{chain}]')
        lengths.append(length)
    check.require(len(visited) == len(registers),
                  f'the chains hold all {len(registers)} scan registers ({len(registers) - len(visited)} left out)')
    check.require(lengths and max(lengths) - min(lengths) <= 1, f'chains balanced: {lengths}')

    # placement guard band, from the stage's own report
    report = Path(odb_path).resolve().parent / 'reports' / 'place.rpt'
    figures = dict(line.split(None, 1) for line in report.read_text().splitlines() if line.strip())
    band = float(settings['setup_band_place'])
    check.require(float(figures['setup_slack_ns']) >= band,
                  f'setup slack at placement {figures["setup_slack_ns"]} ns meets the placement band of {band} ns')

    print(f'check_floorplan_part: {check.failures} failures')
    sys.stdout.flush()
    # openroad -python reports every SystemExit as status 1, so the status is passed to the shell directly
    os._exit(1 if check.failures else 0)


main()
