import os
import sys

import odb

PITCH = 50.0  # um between bumps of one rail; the other rail's bumps sit at the centres between them
PAD = 16.0  # um, square pad
SHIFT = 10.8  # um, the most that a pad moves to sit over a strap of its rail (half their pitch)
STEP = 2.0  # um between feed points along a strap under a pad
LAYER = "M9"

if len(sys.argv) != 3:
    sys.exit("usage: openroad -no_init -exit -python scripts/bumps.py DATABASE TOML")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"FAIL {sys.argv[1]} does not exist")
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if db is None:
    sys.exit(f"FAIL cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = [(p.getX() / micron, p.getY() / micron) for p in block.getDieAreaPolygon().getPoints()][:-1]


def inside(x, y):
    crossings = False
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings = not crossings
    return crossings


def straps(name):
    """The net's M9 straps as (x centre, y low, y high), in um."""
    found = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER:
                found.append(((box.xMin() + box.xMax()) / 2 / micron, box.yMin() / micron, box.yMax() / micron))
    if not found:
        sys.exit(f"FAIL {name} has no {LAYER} straps")
    return found


# bump sites: a checkerboard of half the pitch, centred on the die's bounding square, so that
# each rail's own bumps lie one pitch apart along both axes
width = max(x for x, _ in die)
height = max(y for _, y in die)
sites = {"VDD": [], "VSS": []}
half = PITCH / 2
count_x = int((width - PAD) // half) + 1
count_y = int((height - PAD) // half) + 1
start_x = (width - (count_x - 1) * half) / 2
start_y = (height - (count_y - 1) * half) / 2
for i in range(count_x):
    for j in range(count_y):
        sites["VDD" if (i + j) % 2 == 0 else "VSS"].append((start_x + i * half, start_y + j * half))

# a pad lies over its rail's straps: it moves along x onto the nearest one (at most half the
# strap pitch), as a bump map drawn against this grid would; pads that leave the L are dropped
sources = {}
for net, rail in sites.items():
    wires = straps(net)
    points = []
    pads = 0
    for x, y in rail:
        crossing = [wire for wire in wires if wire[1] <= y <= wire[2]]
        if not crossing:
            continue
        if not any(abs(wire[0] - x) <= PAD / 2 for wire in crossing):
            nearest = min(crossing, key=lambda wire: abs(wire[0] - x))[0]
            if abs(nearest - x) > SHIFT:
                continue
            x = nearest
        corners = [(x + dx, y + dy) for dx in (-PAD / 2, PAD / 2) for dy in (-PAD / 2, PAD / 2)]
        if not all(inside(*corner) for corner in corners):
            continue
        pads += 1
        for centre, low, high in crossing:
            if abs(centre - x) > PAD / 2:
                continue
            for k in range(int(PAD // STEP) + 1):
                point_y = y - PAD / 2 + k * STEP
                if low <= point_y <= high:
                    points.append((centre, point_y))
    if not points:
        sys.exit(f"FAIL no feed point found for {net}")
    sources[net] = points
    print(f"{net}: {pads} pads, {len(points)} feed points")

with open(sys.argv[2], "w") as toml:
    toml.write("# feed points of the core grid under the flip-chip bumps, written by scripts/bumps.py\n")
    toml.write(f"# from {os.path.basename(sys.argv[1])}: each rail's bumps {PITCH:g} um apart, pads of {PAD:g} um,\n")
    toml.write(f"# points every {STEP:g} um along the {LAYER} straps under each pad\n")
    toml.write("[power]\n")
    for net, points in sources.items():
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        toml.write(f"sources.{net} = [{entries}]\n")
print(f"bumps: {sys.argv[2]} written")
