"""A bad input for scripts/db_content.py: a copy of a database with one standard cell moved by one
site to the right.

usage: openroad -no_init -exit -python tests/cases/db_content/move_one.py IN.odb OUT.odb
"""
import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
site = block.getRows()[0].getSite().getWidth()
for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
    if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() == "PLACED":
        x, y = inst.getLocation()
        inst.setLocation(x + site, y)
        print(f"moved {inst.getName()} from {x} to {x + site}")
        break
else:
    sys.exit("no placed core cell")
odb.write_db(db, sys.argv[2])
