"""Compare two databases by content: the netlist, the placement of every instance, the wires and
the global-route guides of every net (a patch rectangle in a wire counts by its place in the wire,
not by its size). File bytes, dates and the order in which objects are stored
do not count. Prints one line per class of difference with a few examples, and exits 1 when the
databases differ and 2 when one cannot be read.

usage: openroad -no_init -exit -python scripts/db_content.py A.odb B.odb [REPORT]
"""
import hashlib
import os
import sys

import odb

EXAMPLES = 5


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL {path} does not exist")
        sys.exit(2)
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL cannot read a block from {path}")
        sys.exit(2)
    return db.getChip().getBlock()


def wire_text(net):
    """The net's routing as the decoder walks it, one token per step."""
    wire = net.getWire()
    if wire is None:
        return ""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    tokens = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        name = layer.getName() if layer is not None else "-"
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            tokens.append(f"P{op}:{name}")
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            tokens.append(f"{x},{y}")
        elif op == odb.dbWireDecoder.VIA:
            tokens.append(f"V:{decoder.getVia().getName()}")
        elif op == odb.dbWireDecoder.TECH_VIA:
            tokens.append(f"T:{decoder.getTechVia().getName()}")
        elif op == odb.dbWireDecoder.RECT:
            # the python binding gives no offsets for a patch rectangle, so only its place counts
            tokens.append("R")
        elif op in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            continue
        else:
            tokens.append(f"O{op}")
    return " ".join(tokens)


def content(block):
    insts = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        insts[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(),
                                 inst.getPlacementStatus())
    nets, wires, guides = {}, {}, {}
    for net in block.getNets():
        name = net.getName()
        pins = sorted(f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in net.getITerms())
        pins += sorted(f"PIN/{t.getName()}" for t in net.getBTerms())
        rule = net.getNonDefaultRule()
        nets[name] = (net.getSigType(), rule.getName() if rule else "", tuple(pins))
        text = wire_text(net)
        wires[name] = hashlib.sha1(text.encode()).hexdigest() if text else ""
        boxes = []
        for guide in net.getGuides():
            box = guide.getBox()
            boxes.append((guide.getLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        guides[name] = hashlib.sha1(repr(sorted(boxes)).encode()).hexdigest() if boxes else ""
    bterms = {}
    for bterm in block.getBTerms():
        shapes = []
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                               box.yMax()))
        bterms[bterm.getName()] = tuple(sorted(shapes))
    return {"instance": insts, "net": nets, "wire": wires, "guide": guides, "port": bterms}


def compare(kind, a, b, lines):
    only_a = sorted(set(a) - set(b))
    only_b = sorted(set(b) - set(a))
    changed = sorted(k for k in set(a) & set(b) if a[k] != b[k])
    if not (only_a or only_b or changed):
        lines.append(f"same {kind}s: {len(a)}")
        return 0
    lines.append(f"DIFF {kind}s: {len(changed)} changed, {len(only_a)} only in A, "
                 f"{len(only_b)} only in B, of {len(a)} and {len(b)}")
    for k in changed[:EXAMPLES]:
        lines.append(f"  changed {k}: {a[k]} -> {b[k]}" if kind in ("instance", "net", "port")
                     else f"  changed {k}")
    for k in only_a[:EXAMPLES]:
        lines.append(f"  only in A {k}")
    for k in only_b[:EXAMPLES]:
        lines.append(f"  only in B {k}")
    return 1


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: openroad -no_init -exit -python scripts/db_content.py A.odb B.odb [REPORT]")
        sys.exit(2)
    a = content(load(sys.argv[1]))
    b = content(load(sys.argv[2]))
    lines = [f"A {sys.argv[1]}", f"B {sys.argv[2]}"]
    status = 0
    for kind in ("instance", "port", "net", "wire", "guide"):
        status |= compare(kind, a[kind], b[kind], lines)
    lines.append("db-content: " + ("DIFFERENT" if status else "SAME"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as out:
            out.write(text)
    sys.exit(status)


main()
