"""Holds the placed top and the flow's settings to the top's floorplan and scan targets.

Run under OpenROAD's Python from the project's root:

    openroad -python scripts/check_floorplan_top.py build/ase_top/3_place.odb

It checks the die and its aspect, the partition array and the plain channel, the spine, the north band and its
SRAMs, keep-outs, pin edges, order and layers, the TopMetal2 spacing rule, the routing layer limits and the scan
chains, and exits with status 1 on any miss.
"""
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

DIE_TARGET = (3500.0, 2330.0)
DIE_TOLERANCE = 0.05
ASPECT_RANGE = (1.4, 1.6)
CHANNEL_MAX = 40.0
SPINE_RANGE = (180.0, 240.0)
HALO = 10.0
SIGNAL_LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
NORTH_LAYER = 'Metal4'
WEST_LAYER = 'Metal3'
TM2_WIDE = 5.0
TM2_SPACE = 5.0
TM2_RUN = 50.0
BUFFERS = re.compile(r'sg13g2_buf_\d+$')
SYNC_FIRST_STAGE = re.compile(r'\bstage1\b')


def north_order():
    names = ['smp_valid', 'smp_first', 'smp_ready']
    for group in range(16):
        for part in range(4):
            channel = 16 * part + group
            names += [f'smp_data[{8 * channel + bit}]' for bit in range(8)]
    names += ['srf_valid', 'srf_ready', 'srf_last']
    names += [f'srf_data[{bit}]' for bit in range(64)]
    return names


def west_pins():
    names = ['reg_clk', 'reg_rst_n', 'reg_req', 'reg_we', 'reg_ack']
    names += [f'reg_addr[{bit}]' for bit in range(8)]
    names += [f'reg_wdata[{bit}]' for bit in range(32)]
    names += [f'reg_rdata[{bit}]' for bit in range(32)]
    return names


def south_pins():
    return ['scan_en', 'test_mode'] + [f'scan_in[{k}]' for k in range(5)] + [f'scan_out[{k}]' for k in range(5)]


class Check:
    def __init__(self):
        self.failures = 0

    def require(self, condition, message):
        print(('pass ' if condition else 'FAIL ') + message)
        if not condition:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    check = Check()

    def box_um(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]

    # die
    check.require(width > height, f'long side north: die {width:.2f} x {height:.2f} um')
    aspect = width / height
    check.require(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f'aspect {aspect:.3f} in {ASPECT_RANGE}')
    for size, target, name in ((width, DIE_TARGET[0], 'width'), (height, DIE_TARGET[1], 'height')):
        check.require(abs(size - target) <= DIE_TOLERANCE * target, f'die {name} {size:.2f} um within 5% of {target}')

    # partitions
    insts = {inst.getName(): inst for inst in block.getInsts()}
    parts = {name: insts.get(name) for name in ('u_part0', 'u_part1', 'u_part2', 'u_part3')}
    check.require(all(parts.values()), 'partitions u_part0 to u_part3 present')
    if not all(parts.values()):
        sys.exit(1)
    part_box = {name: box_um(inst.getBBox()) for name, inst in parts.items()}
    for name, orient in (('u_part0', 'MY'), ('u_part2', 'MY'), ('u_part1', 'R0'), ('u_part3', 'R0')):
        check.require(parts[name].getOrient() == orient, f'{name} orientation {parts[name].getOrient()} is {orient}')
    west_edge = max(part_box['u_part0'][2], part_box['u_part2'][2])
    east_edge = min(part_box['u_part1'][0], part_box['u_part3'][0])
    spine = east_edge - west_edge
    check.require(SPINE_RANGE[0] <= spine <= SPINE_RANGE[1], f'spine {spine:.2f} um in {SPINE_RANGE}')
    check.require(part_box['u_part0'][1] > part_box['u_part2'][3] and part_box['u_part1'][1] > part_box['u_part3'][3],
                  'u_part0 and u_part1 form the north row, u_part2 and u_part3 the south row')
    channel = min(part_box['u_part0'][1], part_box['u_part1'][1]) - max(part_box['u_part2'][3], part_box['u_part3'][3])
    check.require(0 < channel <= CHANNEL_MAX, f'plain channel {channel:.2f} um at most {CHANNEL_MAX}')
    check.require(abs(part_box['u_part2'][1] - core[1]) < 1 and abs(part_box['u_part0'][0] - core[0]) < 1
                  and abs(part_box['u_part1'][2] - core[2]) < 1, 'partition array flush with the core edges in the south')

    for name, inst in parts.items():
        pins = [box_um(mpin.getBBox()) for mterm in inst.getMaster().getMTerms() if mterm.getSigType() == 'SIGNAL'
                for mpin in mterm.getMPins()]
        transform = inst.getTransform()
        xs = []
        for pin in pins:
            point = odb.Point(int(pin[0] * dbu), int(pin[1] * dbu))
            transform.apply(point)
            xs.append(point.x() / dbu)
        box = part_box[name]
        edge = box[2] if name in ('u_part0', 'u_part2') else box[0]
        check.require(pins and max(abs(x - edge) for x in xs) < 2.0, f'{name} signal pins on the edge facing the spine')

    # plain channel: blocked and empty
    channel_box = (core[0], max(part_box['u_part2'][3], part_box['u_part3'][3]), core[2],
                   min(part_box['u_part0'][1], part_box['u_part1'][1]))
    blocked = [box_um(blockage.getBBox()) for blockage in block.getBlockages()]
    for column in ((core[0], west_edge), (east_edge, core[2])):
        span = (column[0], channel_box[1], column[1], channel_box[3])
        covered = any(b[0] <= span[0] + 0.5 and b[2] >= span[2] - 0.5 and b[1] <= span[1] + 0.5 and b[3] >= span[3] - 0.5
                      for b in blocked)
        check.require(covered, f'channel from x {span[0]:.1f} to {span[2]:.1f} has a placement blockage')

    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    in_channel = [inst.getName() for inst in cells
                  if overlaps(box_um(inst.getBBox()), channel_box)
                  and not (west_edge < box_um(inst.getBBox())[0] and box_um(inst.getBBox())[2] < east_edge)]
    check.require(not in_channel, f'no cell in the plain channel ({len(in_channel)} found)')

    # north band
    band_y = max(box[3] for box in part_box.values())
    srams = sorted((inst for inst in macros if inst.getMaster().getName().startswith('RM_IHPSG13')), key=lambda i: i.getName())
    banks = [inst for inst in srams if '512x64' in inst.getMaster().getName()]
    factor = [inst for inst in srams if '64x64' in inst.getMaster().getName()]
    check.require(len(banks) == 3 and len(factor) == 1, f'three image banks and one factor SRAM ({len(banks)}, {len(factor)})')
    if len(banks) == 3 and len(factor) == 1:
        bank = [box_um(inst.getBBox()) for inst in banks]
        factor_box = box_um(factor[0].getBBox())
        check.require(all(box[1] >= band_y for box in bank + [factor_box]), 'every SRAM in the north band')
        check.require(all(box[2] <= west_edge or box[0] >= east_edge for box in bank + [factor_box]),
                      'the column above the spine is free of SRAMs')
        check.require(bank[0][2] <= west_edge and bank[1][0] >= east_edge, 'image banks 0 and 1 either side of the spine')
        check.require(bank[2][2] <= west_edge and factor_box[0] >= east_edge, 'image bank 2 west and the factor SRAM east')
        check.require(banks[0].getOrient() == 'R0' and banks[1].getOrient() == 'R0', 'image banks 0 and 1 R0, pins south')
        check.require(banks[2].getOrient() == 'MX' and factor[0].getOrient() == 'MX', 'image bank 2 and factor SRAM MX, pins north')
        check.require(min(bank[0][1], bank[1][1]) > max(bank[2][3], factor_box[3]), 'banks 0 and 1 north of bank 2 and the factor SRAM')
        check.require(core[3] - max(bank[0][3], bank[1][3]) >= HALO, 'a pin register strip north of banks 0 and 1')

    # keep-outs around macros
    crowded = []
    for macro in macros:
        m = box_um(macro.getBBox())
        keep = (m[0] - HALO + 0.01, m[1] - HALO + 0.01, m[2] + HALO - 0.01, m[3] + HALO - 0.01)
        crowded += [inst.getName() for inst in cells if overlaps(box_um(inst.getBBox()), keep)]
    check.require(not crowded, f'no cell within {HALO} um of a macro ({len(crowded)} found: {crowded[:3]})')

    # placement and utilization
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check.require(not unplaced, f'every instance placed ({len(unplaced)} not)')
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
    row_area = sum((row.getBBox().xMax() - row.getBBox().xMin()) * (row.getBBox().yMax() - row.getBBox().yMin())
                   for row in block.getRows()) / dbu / dbu
    print(f'note standard-cell area {cell_area:.0f} um2 over rows of {row_area:.0f} um2: {100 * cell_area / row_area:.1f}%')

    # where the units' registers lie, for the record (combinational cells carry no unit name after synthesis)
    units = {}
    for inst in cells:
        name = inst.getName().replace('\\', '')
        if inst.findITerm('SCD') is None or '.' not in name:
            continue
        fields = name.split('.')
        unit = '.'.join(fields[:2]) if fields[0] == 'u_post' and len(fields) > 2 else fields[0]
        units.setdefault(unit, []).append(inst.getLocation()[0] / dbu)
    for unit, xs in sorted(units.items()):
        if len(xs) >= 50:
            xs.sort()
            print(f'note {unit} registers: {len(xs)}, median x {xs[len(xs) // 2]:.0f} um of {width:.0f}')

    # pins
    pins = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins[bterm.getName()] = (box_um(box), box.getTechLayer().getName())

    def side(name):
        box, _ = pins[name]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {'north': die[3] - y, 'south': y - die[1], 'west': x - die[0], 'east': die[2] - x}
        return min(distances, key=distances.get)

    missing = [name for name in north_order() + west_pins() + south_pins() + ['clk', 'rst_n'] if name not in pins]
    check.require(not missing, f'every port has a pin ({missing[:5]} missing)')
    if not missing:
        order = north_order()
        check.require(all(side(name) == 'north' and pins[name][1] == NORTH_LAYER for name in order),
                      f'sample bus and stream on the north edge on {NORTH_LAYER}')
        xs = [(pins[name][0][0] + pins[name][0][2]) / 2 for name in order]
        check.require(all(a < b for a, b in zip(xs, xs[1:])), 'north pins west to east in the neighbours\' order')
        for name in ('clk', 'rst_n'):
            x = (pins[name][0][0] + pins[name][0][2]) / 2
            check.require(side(name) == 'north' and west_edge <= x <= east_edge, f'{name} on the north edge above the spine')
        check.require(all(side(name) == 'west' and pins[name][1] == WEST_LAYER for name in west_pins()),
                      f'register port on the west edge on {WEST_LAYER}')
        check.require(all(band_y <= (pins[name][0][1] + pins[name][0][3]) / 2 for name in west_pins()),
                      'register port pins beside the north band')
        check.require(all(side(name) == 'south' and west_edge <= (pins[name][0][0] + pins[name][0][2]) / 2 <= east_edge
                          for name in south_pins()), 'test ports on the south edge at the foot of the spine')

    # routing layers
    limits = tomllib.loads((ROOT / 'signoff' / 'ase_top.limits.toml').read_text())
    route_layers = (ROOT / 'build' / 'common' / 'tech' / 'route_layers.tcl').read_text()
    check.require(f'-signal {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}' in route_layers,
                  f'routing layers {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} in the flow settings')
    check.require(limits['routing']['top_layer'] == SIGNAL_LAYERS[-1], f'the locked top signal layer is {SIGNAL_LAYERS[-1]}')
    high = [name for name, (_, layer) in pins.items() if layer not in SIGNAL_LAYERS and name not in ('VDD', 'VSS')]
    check.require(not high, f'no signal pin above {SIGNAL_LAYERS[-1]} ({high[:5]})')
    for net in block.getNets():
        if net.getSigType() in ('POWER', 'GROUND') or net.getWire() is None:
            continue
        layers = {shape.getTechLayer().getName() for shape in net.getWire().getShapes() if not shape.isVia()}
        if layers - set(SIGNAL_LAYERS + ['Metal1']):
            check.require(False, f'net {net.getName()} routed on {sorted(layers)}')
            break

    # supply: the top's own straps stay off the partitions, and wide TopMetal2 lines keep their distance
    supply = {'Metal5': [], 'TopMetal1': [], 'TopMetal2': []}
    for net_name in ('VDD', 'VSS'):
        net = block.findNet(net_name)
        check.require(net is not None and net.getSWires(), f'{net_name} has a grid')
        if net is None:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in supply:
                    continue
                supply[box.getTechLayer().getName()].append((box_um(box), net_name))
    # the partitions' own shapes on those layers, as their abstracts obstruct them
    part_obstructions = {'Metal5': [], 'TopMetal1': []}
    for inst in parts.values():
        transform = inst.getTransform()
        for obstruction in inst.getMaster().getObstructions():
            layer = obstruction.getTechLayer()
            if layer is None or layer.getName() not in part_obstructions:
                continue
            corners = [odb.Point(obstruction.xMin(), obstruction.yMin()), odb.Point(obstruction.xMax(), obstruction.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() / dbu for corner in corners)
            ys = sorted(corner.y() / dbu for corner in corners)
            part_obstructions[layer.getName()].append((xs[0], ys[0], xs[1], ys[1]))
    check.require(all(part_obstructions.values()), 'the partition abstract obstructs Metal5 and TopMetal1')
    on_parts = [layer for layer in part_obstructions for box, _ in supply[layer]
                if any(overlaps(box, shape) for shape in part_obstructions[layer])]
    check.require(not on_parts, f'no top Metal5 or TopMetal1 strap over a partition\'s shapes ({len(on_parts)} found)')
    check.require(any(overlaps(box, part_box['u_part0']) for box, _ in supply['TopMetal2']), 'TopMetal2 runs over the partitions')
    too_close = 0
    lines = sorted(supply['TopMetal2'], key=lambda item: item[0][1])
    for index, (a, _) in enumerate(lines):
        for b, _ in lines[index + 1:]:
            if b[1] - a[3] >= TM2_SPACE:
                break
            wide = max(a[3] - a[1], b[3] - b[1]) > TM2_WIDE
            run = min(a[2], b[2]) - max(a[0], b[0])
            gap = max(b[1] - a[3], a[1] - b[3])
            if wide and run > TM2_RUN and 0 < gap < TM2_SPACE:
                too_close += 1
    check.require(bool(lines) and too_close == 0,
                  f'TopMetal2 lines wider than {TM2_WIDE} um keep {TM2_SPACE} um over runs of {TM2_RUN} um ({too_close} pairs closer)')

    # scan chains
    scan_enable = block.findNet(block.findBTerm('scan_en').getNet().getName())

    def loads(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    def driver_root(net):
        while True:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return net
            inst = drivers[0].getInst()
            if not BUFFERS.match(inst.getMaster().getName()):
                return net
            net = inst.findITerm('A').getNet()

    def clock_source(inst):
        net = inst.findITerm('CLK').getNet()
        while net is not None:
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return None
            driver = drivers[0].getInst()
            pin = 'CLK' if driver.findITerm('CLK') else 'A'
            if driver.findITerm(pin) is None:
                return None
            net = driver.findITerm(pin).getNet()
        return None

    def next_element(net):
        for iterm in loads(net):
            inst = iterm.getInst()
            name = iterm.getMTerm().getName()
            if BUFFERS.match(inst.getMaster().getName()):
                found = next_element(inst.findITerm('X').getNet())
                if found:
                    return found
            elif name == 'SCD' or name.startswith('scan_in['):
                return inst, name
        for bterm in net.getBTerms():
            if bterm.getName().startswith('scan_out['):
                return None, bterm.getName()
        return None

    registers = [inst for inst in cells if inst.findITerm('SCD') is not None]
    seen = set()
    for chain in range(5):
        bterm = block.findBTerm(f'scan_in[{chain}]')
        net = bterm.getNet()
        elements, partitions, end, domains = [], [], None, set()
        while net is not None and len(elements) < 100000:
            found = next_element(net)
            if found is None:
                break
            inst, pin = found
            if inst is None:
                end = pin
                break
            if pin == 'SCD':
                elements.append(inst)
                domains.add(clock_source(inst))
                net = inst.findITerm('Q').getNet()
            else:
                partitions.append(inst.getName())
                net = inst.findITerm(f'scan_out[{chain}]').getNet()
        seen.update(inst.getName() for inst in elements)
        expected_parts = ['u_part0', 'u_part1', 'u_part2', 'u_part3'] if chain < 4 else []
        expected_clock = 'clk' if chain < 4 else 'reg_clk'
        check.require(end == f'scan_out[{chain}]', f'chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]')
        check.require(partitions == expected_parts, f'chain {chain} passes {expected_parts or "no partition"} ({partitions})')
        check.require(domains == {expected_clock}, f'chain {chain}: {len(elements)} registers, all on {expected_clock} ({domains})')
        check.require(bool(elements) and not SYNC_FIRST_STAGE.search(elements[-1].getName()),
                      f'chain {chain} segment does not end on a synchronizer\'s first stage')
        off = [inst.getName() for inst in elements if driver_root(inst.findITerm('SCE').getNet()) != scan_enable]
        check.require(not off, f'chain {chain} shift enables come from scan_en ({len(off)} do not)')
    left = [inst.getName() for inst in registers if inst.getName() not in seen]
    check.require(not left, f'every scan register is on a chain ({len(left)} are not)')
    plain = [inst.getName() for inst in cells if re.match(r'sg13g2_dfr', inst.getMaster().getName())]
    check.require(not plain, f'no register without scan ({len(plain)} found)')
    gates = [inst for inst in cells if inst.getMaster().getName() == 'sg13g2_slgcp_1']
    loose = [inst.getName() for inst in gates if driver_root(inst.findITerm('SCE').getNet()) != scan_enable]
    check.require(not loose, f'clock gates take their test enable from scan_en ({len(loose)} do not)')

    print(f'{"FAIL" if check.failures else "PASS"} check_floorplan_top: {check.failures} misses')
    sys.stdout.flush()
    # OpenROAD's Python turns SystemExit into a traceback, so the status is set directly.
    os._exit(1 if check.failures else 0)


if __name__ == '__main__':
    main()
