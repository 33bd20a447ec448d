"""A bad input for scripts/hold_buffers.py: a copy of a database in which the first hold buffer, by
name, drives nothing, so that its string cannot be classed.

usage: openroad -no_init -exit -python tests/cases/hold_buffers/orphan.py IN.odb OUT.odb
"""
import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
buffers = sorted((inst for inst in block.getInsts() if inst.getName().startswith("hold")),
                 key=lambda inst: inst.getName())
if not buffers:
    sys.exit("no hold buffer in the database")
for iterm in buffers[0].getITerms():
    if iterm.isOutputSignal():
        net = iterm.getNet()
        for load in list(net.getITerms()):
            if load.isInputSignal():
                load.disconnect()
        print(f"{buffers[0].getName()} now drives nothing on {net.getName()}")
odb.write_db(db, sys.argv[2])
