import os
import re
import sys

import odb

UTILIZATION = (48.0, 60.0)  # percent of the core's L, planned 53 at the first floorplan
HALO = (2.16, 1.08)  # um kept free of rows beside every macro, x and y
CHAINS = 8
CHAIN_SPREAD = 0.05
NAME = re.compile(r"g_array\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]\.g_way\\?\[(\d)\\?\]")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def area(points):
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


def inside(points, x, y):
    crossings = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings = not crossings
    return crossings


if len(sys.argv) != 2:
    sys.exit("usage: openroad -no_init -exit -python scripts/check_floorplan.py DATABASE")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"FAIL {sys.argv[1]} does not exist")
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if db is None:
    sys.exit(f"FAIL cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# outline: a square of side D less its upper-right D/2 quarter, and a core of the same shape
die = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()][:-1]
side = max(x for x, _ in die)
half = side // 2
wanted = {(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)}
if set(die) != wanted:
    fail(f"die is not the L of side {side / micron:g} um: {[(x / micron, y / micron) for x, y in die]}")
core = block.getCoreArea()
margin = core.xMin()
core_area = (side - 2 * margin) ** 2 - half ** 2
drawn = area([(p.getX(), p.getY()) for p in block.getCoreAreaPolygon().getPoints()][:-1])
if core.yMin() != margin or core.xMax() != side - margin or abs(drawn - core_area) > 1e-3 * core_area:
    fail(f"core is not the die's L less a margin of {margin / micron:g} um")
print(f"outline: L of side {side / micron:g} um, core {core_area / micron ** 2:.0f} um2")

# utilization over the core's L, not its bounding box
cells = macros = 0
insts = list(block.getInsts())
for inst in insts:
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight()
    if master.isBlock():
        macros += size
    elif master.getType() not in ("CORE_SPACER",):
        cells += size
utilization = 100 * (cells + macros) / core_area
print(f"utilization: {utilization:.1f}% of the L ({cells / micron ** 2:.0f} um2 of cells, {macros / micron ** 2:.0f} um2 of macros)")
if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
    fail(f"utilization {utilization:.1f}% is outside {UTILIZATION[0]:g} to {UTILIZATION[1]:g}%")

# macros: upright, by arm, with the BTB bank nearer the inner corner, and a row-free halo
placed = {}
for inst in insts:
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    found = NAME.search(name)
    if not found:
        fail(f"macro {name} has no array, bank and way in its name")
        continue
    array, bank, way = map(int, found.groups())
    box = inst.getBBox()
    placed[array, bank, way] = box
    if inst.getOrient() not in ("R0", "MY"):
        fail(f"{name} is {inst.getOrient()}, not R0 or MY")
    elif inst.getOrient() != ("MY" if way % 2 == 0 else "R0"):
        fail(f"{name} is {inst.getOrient()}, so its pins do not face its pair's channel")
    upper_left = box.xMax() <= half and box.yMin() >= half - 2 * micron
    lower_right = box.xMin() >= half - 2 * micron and box.yMax() <= half
    if (bank == 0 and not upper_left) or (bank == 1 and not lower_right):
        fail(f"{name} lies outside the arm of bank {bank}")
if len(placed) != 16:
    fail(f"{len(placed)} macros found, not 16")
for bank in (0, 1):
    btb = [placed[0, bank, way] for way in range(4) if (0, bank, way) in placed]
    ota = [placed[1, bank, way] for way in range(4) if (1, bank, way) in placed]
    if btb and ota:
        if bank == 0 and max(b.yMin() for b in btb) >= min(b.yMin() for b in ota):
            fail("the even BTB bank is not nearer the inner corner than OTA bank 0")
        if bank == 1 and max(b.xMin() for b in btb) >= min(b.xMin() for b in ota):
            fail("the odd BTB bank is not nearer the inner corner than OTA bank 1")

halo_x, halo_y = (int(value * micron) for value in HALO)
rows = [row.getBBox() for row in block.getRows()]
for key, macro in placed.items():
    reaching = [box for box in rows if box.xMin() < macro.xMax() + halo_x and box.xMax() > macro.xMin() - halo_x
                and box.yMin() < macro.yMax() + halo_y and box.yMax() > macro.yMin() - halo_y]
    if reaching:
        fail(f"{len(reaching)} rows reach into the halo of the macro of array, bank and way {key}")
for inst in insts:
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    if not all(inside(die, x, y) for x, y in ((box.xMin() + 1, box.yMin() + 1), (box.xMax() - 1, box.yMax() - 1))):
        fail(f"cell {inst.getName()} lies in the notch")
        break
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} instances are not placed, among them {unplaced[:3]}")

# pins by interface: edge and layer
def edge_of(box):
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    if box.xMin() == 0:
        return "left"
    if box.yMin() == 0:
        return "bottom"
    if box.xMax() == half and y >= half:
        return "notch_vertical"
    if box.yMax() == half and x >= half:
        return "notch_horizontal"
    return f"({x / micron:g}, {y / micron:g})"


for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if name.startswith("fetch_"):
        expected = ("notch_vertical", "M4")
    elif name.startswith("pred_"):
        expected = ("notch_horizontal", "M5")
    elif name.startswith("train_") or name in ("clk", "rst_n"):
        expected = ("bottom", "M5")
    else:
        expected = ("left", "M4")
    pins = list(bterm.getBPins())
    if not pins or not list(pins[0].getBoxes()):
        fail(f"pin {name} is not placed")
        continue
    box = pins[0].getBoxes()[0]
    found = (edge_of(box), box.getTechLayer().getName())
    if found != expected:
        fail(f"pin {name} is at {found[0]} on {found[1]}, not on the {expected[0]} edge on {expected[1]}")
    if name in ("clk", "rst_n") and abs((box.xMin() + box.xMax()) // 2 - half) > 5 * micron:
        fail(f"pin {name} is not at the bottom edge's centre")

# routing: signals on M1 to M7, M8 and M9 for the grid only
tech = db.getTech()
top = tech.findLayer("M7").getRoutingLevel()
if not 0 < block.getMaxRoutingLayer() <= top:
    fail(f"the signal routing layers reach level {block.getMaxRoutingLayer()}, above M7")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while (op := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top:
            fail(f"net {net.getName()} is routed on {layer.getName()}")
            break
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in ("M8", "M9") and net.getSigType() not in ("POWER", "GROUND"):
                fail(f"signal net {net.getName()} has a special wire on {layer.getName()}")
grid = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires() for box in swire.getWires() if box.getTechLayer() is not None}
for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"):
    if layer not in grid:
        fail(f"the power grid has no straps on {layer}")

# M8 doubled over the upper arm: across the middle of every macro of the arm each rail has two straps per
# stock pitch (pdngen stops the VDD straps about 8 um from the core's left edge, inside the first macros),
# so that no two of its neighbouring straps, nor a strap and the macro's edge, lie farther apart than
# the doubled grid's widest gap (three quarters of the stock pitch, where the extra pair sits midway
# between a stock VSS and VDD strap); the stock grid alone leaves gaps of a whole pitch
M8_PITCH = 21.6
widest = int((0.75 * M8_PITCH + 0.1) * micron)
m8 = {"VDD": [], "VSS": []}
for net in block.getNets():
    if net.getName() in m8:
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "M8" and box.getDX() > box.getDY():
                    m8[net.getName()].append(box)
for key, macro in sorted(placed.items()):
    if key[1] != 0:
        continue
    for rail, straps in m8.items():
        middle = (macro.xMin() + macro.xMax()) // 2
        over = sorted((box.yMin() + box.yMax()) // 2 for box in straps
                      if box.xMin() <= middle <= box.xMax()
                      and macro.yMin() < (box.yMin() + box.yMax()) // 2 < macro.yMax())
        points = [macro.yMin()] + over + [macro.yMax()]
        gap = max(b - a for a, b in zip(points, points[1:]))
        if gap > widest:
            fail(f"M8 {rail} over the upper-arm macro of array, bank and way {key} leaves a gap of "
                 f"{gap / micron:.1f} um, over {widest / micron:.1f} um: the arm's grid is not doubled there")
        else:
            print(f"M8 {rail} over upper-arm macro {key}: widest gap {gap / micron:.1f} um")


# scan chains: trace each from scan_in through SI and QN, buffers and a lockup latch, to scan_out
def successor(net, end):
    """The scan input or lockup latch that the net reaches through buffers, or the end port."""
    found, nets, visited = [], [net], set()
    while nets:
        net = nets.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        if any(bterm.getName() == end for bterm in net.getBTerms()):
            found.append(None)
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                found.append(inst)
            elif master.startswith(("BUF", "HB", "INV")) and pin == "A" and inst.findITerm("Y").getNet():
                nets.append(inst.findITerm("Y").getNet())
    return found


lengths = []
for k in range(CHAINS):
    start = block.findBTerm(f"scan_in[{k}]")
    end = block.findBTerm(f"scan_out[{k}]")
    if start is None or end is None or start.getNet() is None or end.getNet() is None:
        fail(f"chain {k} has no scan_in or scan_out port")
        continue
    net, length, latches, seen, reached = start.getNet(), 0, 0, set(), False
    while net is not None:
        found = successor(net, end.getName())
        if found == [None]:
            reached = True
            break
        if len(found) != 1 or found[0] is None or found[0].getName() in seen:
            break
        inst = found[0]
        seen.add(inst.getName())
        if inst.getMaster().getName().startswith("SDFH"):
            length += 1
            net = inst.findITerm("QN").getNet()
        else:
            latches += 1
            net = inst.findITerm("Q").getNet()
    if not reached:
        fail(f"chain {k} does not reach scan_out[{k}] after {length} registers")
    lengths.append(length)
    print(f"scan chain {k}: {length} registers, {latches} lockup latches")
if lengths and min(lengths) == 0:
    fail("a chain is not stitched")
elif lengths and max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
    fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {CHAIN_SPREAD:.0%}")

if failures:
    print(f"check-floorplan: {len(failures)} failures")
    sys.exit(1)
print("check-floorplan: pass")
