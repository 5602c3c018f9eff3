"""Writes a small routed database for tests/antenna_layers/run.py (openroad -python).

Three cells of the kit on a 0.4 x 3 mm block: a driver (sg13g2_buf_1) at the top, the gate it drives
(sg13g2_buf_1) at the bottom and a diode (sg13g2_antennanp) 50 um east of the gate. One net joins the driver's X,
the gate's A and the diode's A by a 2.4 mm Metal4 wire. The driver is joined to that wire by Metal5 only. Case
'above' joins the diode by Metal5 too, so no diode or driver is joined to the gate at Metal4, where the long wire
is; case 'below' joins the diode by a via stack and a Metal4 wire, at Metal4.

Usage: openroad -python -exit tests/antenna_layers/make_case.py --case above|below --out FILE.odb
"""

import argparse
import os
import sys

import odb
from openroad import Tech


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=("above", "below"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = os.environ["PLATFORM_DIR"]
    tech_handle = Tech()
    tech_handle.readLef(platform + "/lef/sg13g2_tech.lef")
    tech_handle.readLef(platform + "/lef/sg13g2_stdcell.lef")
    db = tech_handle.getDB()
    tech = db.getTech()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "antenna_case")
    block.setDieArea(odb.Rect(0, 0, 400000, 3000000))
    layers = {name: tech.findLayer(name) for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")}
    vias = [tech.findVia(name) for name in ("Via1_XY", "Via2_YX", "Via3_XY", "Via4_YX")]
    if None in layers.values() or None in vias:
        print("FAIL the kit's layers or vias are not where the case expects them")
        return 1

    def place(name, master, x, y):
        inst = odb.dbInst_create(block, db.findMaster(master), name)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        return inst

    driver = place("driver", "sg13g2_buf_1", 100000, 2500000)
    gate = place("gate", "sg13g2_buf_1", 100000, 100000)
    diode = place("diode", "sg13g2_antennanp", 150000, 100000)
    net = odb.dbNet_create(block, "long")
    net.setSigType("SIGNAL")
    for inst, pin in ((driver, "X"), (gate, "A"), (diode, "A")):
        inst.findITerm(pin).connect(net)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)

    def segment(layer, x0, y0, x1, y1):
        encoder.newPath(layers[layer], "ROUTED")
        encoder.addPoint(x0, y0)
        encoder.addPoint(x1, y1)

    def stack(x, y, bottom, top):
        # one path a via, from Metal<bottom> to Metal<top>
        for level in range(bottom, top):
            encoder.newPath(layers[f"Metal{level}"], "ROUTED")
            encoder.addPoint(x, y)
            encoder.addTechVia(vias[level - 1])

    gate_x, gate_y = 100480, 102100        # inside the gate's A
    driver_x, driver_y = 101450, 2502600   # inside the driver's X
    diode_x, diode_y = 150700, 100800      # inside the diode's A
    trunk_x = gate_x
    segment("Metal4", trunk_x, diode_y, trunk_x, driver_y)
    stack(gate_x, gate_y, 1, 4)
    stack(trunk_x, driver_y, 4, 5)
    segment("Metal5", trunk_x, driver_y, driver_x, driver_y)
    stack(driver_x, driver_y, 1, 5)
    if args.case == "above":
        stack(diode_x, diode_y, 1, 5)
        segment("Metal5", diode_x, diode_y, trunk_x, diode_y)
        stack(trunk_x, diode_y, 4, 5)
    else:
        stack(diode_x, diode_y, 1, 4)
        segment("Metal4", diode_x, diode_y, trunk_x, diode_y)
    encoder.end()
    odb.write_db(db, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
