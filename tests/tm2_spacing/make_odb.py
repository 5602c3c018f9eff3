"""Writes a database with two 8 um TopMetal2 straps (VDD, VSS) that run side by side for 60 um.

Run under OpenROAD: openroad -python -exit make_odb.py OUT.odb GAP_UM
"""
import sys

import odb

path = sys.argv[1]
gap = round(float(sys.argv[2]) * 1000)

database = odb.dbDatabase.create()
database.setDbuPerMicron(1000)
tech = odb.dbTech.create(database, 'case')
layer = odb.dbTechLayer.create(tech, 'TopMetal2', 'ROUTING')
chip = odb.dbChip.create(database, tech)
block = odb.dbBlock.create(chip, 'case')

bottom = 0
for name, kind in (('VDD', 'POWER'), ('VSS', 'GROUND')):
    net = odb.dbNet.create(block, name)
    net.setSpecial()
    net.setSigType(kind)
    wire = odb.dbSWire.create(net, 'ROUTED')
    odb.dbSBox.create(wire, layer, 0, bottom, 60000, bottom + 8000, 'STRIPE')
    bottom += 8000 + gap

odb.write_db(database, path)
