"""A bad input for scripts/eco_access.py: a copy of a routed database in which one scan flop's SE
net gains a truncated M2 end on the far end of the pin's M2 shape, and the gcell grid is moved so
that a first-iteration worker boundary passes through that end, away from every access point of
the pin. The check must name that pin.

usage: openroad -no_init -exit -python tests/cases/eco_access/split_end.py IN.odb OUT.odb
"""
import sys

import odb

WORKER_SIZE = 7
STUB = 400

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
layer = db.getTech().findLayer("M2")

for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
    if inst.getMaster().getName() != "SDFHx1_ASAP7_75t_L":
        continue
    iterm = inst.findITerm("SE")
    net = iterm.getNet()
    if net is not None and not net.isSpecial() and net.getWire() is not None:
        break
else:
    sys.exit("no scan flop with a routed SE net")

transform = inst.getTransform()
ends = []
for mpin in iterm.getMTerm().getMPins():
    for box in mpin.getGeometry():
        if box.getTechLayer().getName() != "M2":
            continue
        low = odb.Point(box.xMin(), box.yMin())
        high = odb.Point(box.xMax(), box.yMax())
        transform.apply(low)
        transform.apply(high)
        ends.append((max(low.x(), high.x()), (low.y() + high.y()) // 2))
if not ends:
    sys.exit(f"{inst.getName()}/SE has no M2 shape")
x, y = max(ends)

encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y, 0)
encoder.addPoint(x + STUB, y, 0)
encoder.end()

grid = block.getGCellGrid()
lines_x, lines_y = grid.getGridX(), grid.getGridY()
step = lines_x[1] - lines_x[0]
origin = x % (WORKER_SIZE * step)
count = (block.getDieArea().xMax() - origin) // step
grid.resetGrid()
grid.addGridPatternX(origin, count, step)
grid.addGridPatternY(lines_y[0], len(lines_y), lines_y[1] - lines_y[0])
print(f"{inst.getName()}/SE on {net.getName()}: truncated M2 end at {x},{y}, gcell grid x from {origin}")
odb.write_db(db, sys.argv[2])
