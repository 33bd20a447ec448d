import argparse
import bisect
import ctypes
import os
import sys

import odb

USAGE = ("openroad -no_init -exit -python scripts/eco_access.py DB [--keep NETS | --skip NETS] "
         "[--iterations 0,1,2] [--out LIST]")

# detailed_route's first three iterations: clip size 7 gcells, offsets 0, -2 and -5
WORKER_SIZE = 7
WORKER_OFFSETS = {0: 0, 1: -2, 2: -5}
EXAMPLES = 5

Decoder = odb.dbWireDecoder
PATH_OPS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read a block from {path}")
    return db.getChip().getBlock()


def read_names(path):
    if not os.path.isfile(path):
        fail(f"net list {path} does not exist")
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def gcell_axes(block):
    grid = block.getGCellGrid()
    if grid is None:
        fail("the database has no gcell grid")
    die = block.getDieArea()
    axes = []
    for name, lines, low, high in (("x", grid.getGridX(), die.xMin(), die.xMax()),
                                   ("y", grid.getGridY(), die.yMin(), die.yMax())):
        if len(lines) < 2:
            fail(f"the gcell grid has {len(lines)} lines in {name}")
        step = lines[1] - lines[0]
        if any(b - a != step for a, b in zip(lines, lines[1:])):
            fail(f"the gcell grid is not uniform in {name}")
        axes.append((lines[0], step, len(lines), low, high))
    return axes


def gcell_span(axis, index):
    start, step, count, low, high = axis
    index = max(0, min(count - 1, index))
    lower = start + step * index
    upper = lower + step
    if index == 0:
        lower = low
    if index == count - 1:
        upper = high
    return lower, upper


def worker_spans(axis, offset, vertical):
    # the router clamps the last x index to count - 1 but the last y index to count
    count = axis[2]
    spans = []
    for first in range(offset, count, WORKER_SIZE):
        last = min(count if vertical else count - 1, first + WORKER_SIZE - 1)
        spans.append((gcell_span(axis, first)[0], gcell_span(axis, last)[1]))
    return spans


def spans_holding(spans, value):
    index = bisect.bisect_right(spans, value, key=lambda span: span[0])
    return [span for span in spans[max(0, index - 2):index] if span[0] <= value <= span[1]]


def read_pointer(address):
    return ctypes.c_void_p.from_address(address).value or 0


class AccessPoints:
    def __init__(self, block):
        self.by_address = {int(point.this): point for point in block.getAccessPoints()}
        if not self.by_address:
            fail("the database holds no access points (run pin_access or detailed_route first)")
        self.groups = {}
        self.checked = 0
        self.off_shape = []

    def pin_groups(self, mpin):
        key = int(mpin.this)
        if key not in self.groups:
            # python sees dbMPin::getPinAccess only as an opaque std::vector<std::vector<dbAccessPoint*>>,
            # so the libstdc++ layout (begin, end, capacity) is read in place, and every pointer
            # found must be one of the block's access points; the copy cannot be freed from python
            handle = mpin.getPinAccess()
            handle.disown()
            table = int(handle)
            begin, end = read_pointer(table), read_pointer(table + 8)
            if (end - begin) % 24:
                fail(f"unexpected pin access table layout for {mpin.getMTerm().getName()}")
            groups = []
            for inner in range(begin, end, 24):
                points = []
                for slot in range(read_pointer(inner), read_pointer(inner + 8), 8):
                    point = self.by_address.get(read_pointer(slot))
                    if point is None:
                        fail(f"pin access table of {mpin.getMTerm().getName()} names an unknown object")
                    points.append(point)
                groups.append(points)
            self.groups[key] = groups
        return self.groups[key]

    def of_iterm(self, iterm, shapes):
        inst = iterm.getInst()
        index = inst.getPinAccessIdx()
        x, y = inst.getLocation()
        found = []
        for mpin in iterm.getMTerm().getMPins():
            groups = self.pin_groups(mpin)
            if not groups:
                continue
            if index < 0 or index >= len(groups):
                fail(f"{inst.getName()} has pin access index {index} of {len(groups)}")
            for point in groups[index]:
                px, py = point.getPoint()
                found.append((px + x, py + y, point.getLayer().getName()))
        prefer = {(p.getPoint()[0] + x, p.getPoint()[1] + y, p.getLayer().getName())
                  for p in iterm.getPrefAccessPoints()}
        if not prefer <= set(found):
            fail(f"preferred access point of {name_of(iterm)} is not in its pin access group {index}")
        self.check_on_shape(iterm, found, shapes)
        return found

    def of_bterm(self, bterm, shapes):
        found = []
        for bpin in bterm.getBPins():
            for point in bpin.getAccessPoints():
                px, py = point.getPoint()
                found.append((px, py, point.getLayer().getName()))
        self.check_on_shape(bterm, found, shapes)
        return found

    def check_on_shape(self, term, found, shapes):
        for x, y, layer in found:
            self.checked += 1
            if not any(inside(box, x, y) for box in shapes.get(layer, ())):
                self.off_shape.append(f"{name_of(term)} {layer} {x},{y}")


def name_of(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return f"PIN/{term.getName()}"


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def term_shapes(term):
    shapes = {}
    if isinstance(term, odb.dbITerm):
        transform = term.getInst().getTransform()
        for mpin in term.getMTerm().getMPins():
            for box in mpin.getGeometry():
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                shapes.setdefault(box.getTechLayer().getName(), []).append(
                    (min(low.x(), high.x()), min(low.y(), high.y()),
                     max(low.x(), high.x()), max(low.y(), high.y())))
    else:
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                shapes.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


via_boxes = {}


def via_layers(via):
    name = via.getName()
    if name not in via_boxes:
        bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
        boxes = {bottom: None, top: None}
        for box in via.getBoxes():
            layer = box.getTechLayer().getName()
            if layer in boxes:
                old = boxes[layer]
                new = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                boxes[layer] = new if old is None else (min(old[0], new[0]), min(old[1], new[1]),
                                                        max(old[2], new[2]), max(old[3], new[3]))
        via_boxes[name] = (bottom, boxes[bottom], top, boxes[top])
    return via_boxes[name]


def read_wire(wire):
    """Segments and vias as the router reads them from odb: collinear points merge, a turn starts
    a new segment at the corner, a via starts the next segment on its other layer. An end read
    from a plain point is extended by half a width, one with an explicit extension of 0 is
    truncated."""
    segments, vias = [], []
    decoder = Decoder()
    decoder.begin(wire)
    op = decoder.next()
    layer = previous_layer = None
    begin = end = next_point = (-1, -1)
    begin_ext = end_ext = -1
    turn = False
    while op != Decoder.END_DECODE:
        if turn:
            has_begin, begin = True, end
        else:
            layer, has_begin, begin = None, False, (-1, -1)
        via = None
        has_end = begin_in_via = turn = False
        begin_ext = end_ext = -1
        end = (-1, -1)
        while True:
            if op in PATH_OPS:
                previous_layer = decoder.getLayer()
                layer = previous_layer.getName()
            elif op in (Decoder.POINT, Decoder.POINT_EXT):
                if op == Decoder.POINT:
                    x, y = decoder.getPoint()[:2]
                    ext = -1
                else:
                    x, y, ext = decoder.getPoint_ext()[:3]
                if not has_begin:
                    begin, begin_ext, has_begin = (x, y), (ext if op == Decoder.POINT_EXT else -1), True
                else:
                    end, has_end = (x, y), True
                    if op == Decoder.POINT_EXT:
                        end_ext = ext
            elif op in (Decoder.VIA, Decoder.TECH_VIA):
                via = decoder.getVia() if op == Decoder.VIA else decoder.getTechVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                same = previous_layer is not None and previous_layer.getName() == top.getName()
                layer = bottom.getName() if same else top.getName()
                if not has_begin:
                    begin, has_begin, begin_in_via = next_point, True, True
            op = decoder.next()
            if op == Decoder.POINT and has_end:
                x = decoder.getPoint()[0]
                turn = (begin[0] == end[0]) != (end[0] == x)
            if op <= Decoder.VWIRE or op in (Decoder.VIA, Decoder.TECH_VIA, Decoder.END_DECODE) or turn:
                next_point = end if has_end else begin
                break
        if has_end:
            first, second, first_ext, second_ext = begin, end, begin_ext, end_ext
            if begin[0] > end[0] or begin[1] > end[1]:
                first, second, first_ext, second_ext = end, begin, end_ext, begin_ext
            segments.append((layer, first, first_ext, second, second_ext))
        if via is not None:
            vias.append((via, end if has_end and not begin_in_via else begin))
    return segments, vias


def style(ext):
    return "extended" if ext == -1 else "truncated" if ext == 0 else "variable"


def contacts(net, terms):
    """Points where the router looks for a pin of the net under a kept wire, with the kind of
    wire end found there."""
    segments, vias = read_wire(net.getWire())
    found = []
    for layer, first, first_ext, second, second_ext in segments:
        found.append((first, layer, style(first_ext)))
        found.append((second, layer, style(second_ext)))
    for via, point in vias:
        bottom, bottom_box, top, top_box = via_layers(via)
        # a via counts as landing on a pin when its enclosure touches a pin shape
        bottom_connected = top_connected = False
        for term, shapes in terms:
            if bottom_box is not None:
                box = (bottom_box[0] + point[0], bottom_box[1] + point[1],
                       bottom_box[2] + point[0], bottom_box[3] + point[1])
                if any(touches(box, shape) for shape in shapes.get(bottom, ())):
                    bottom_connected = True
            if bottom_connected:
                continue
            if top_box is not None:
                box = (top_box[0] + point[0], top_box[1] + point[1],
                       top_box[2] + point[0], top_box[3] + point[1])
                if any(touches(box, shape) for shape in shapes.get(top, ())):
                    top_connected = True
        if bottom_connected:
            found.append((point, bottom, "via"))
        if top_connected:
            found.append((point, top, "via"))
    return segments, vias, found


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("db")
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--keep", help="check only the nets named in this file")
    group.add_argument("--skip", help="leave out the nets named in this file")
    parser.add_argument("--iterations", default="0")
    parser.add_argument("--out", help="write the nets of the predicted pins here, one a line")
    args = parser.parse_args()
    try:
        iterations = sorted({int(text) for text in args.iterations.split(",")})
    except ValueError:
        fail(f"bad --iterations {args.iterations}")
    if not set(iterations) <= set(WORKER_OFFSETS):
        fail(f"--iterations takes {sorted(WORKER_OFFSETS)}")

    block = load(args.db)
    axes = gcell_axes(block)
    grids = {i: (worker_spans(axes[0], WORKER_OFFSETS[i], False),
                 worker_spans(axes[1], WORKER_OFFSETS[i], True)) for i in iterations}
    access = AccessPoints(block)
    keep = read_names(args.keep) if args.keep else None
    skip = read_names(args.skip) if args.skip else set()
    named = keep if keep is not None else skip
    unknown = sorted(name for name in named if block.findNet(name) is None)
    if unknown:
        print(f"note: {len(unknown)} listed nets are not in the block, e.g. {unknown[:EXAMPLES]}")

    counts = dict.fromkeys(("nets", "segments", "vias", "extended", "truncated", "variable",
                            "via", "on pin extended", "on pin truncated", "on pin variable",
                            "on pin via"), 0)
    predicted, unsearched = [], []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        name = net.getName()
        if (keep is not None and name not in keep) or name in skip:
            continue
        counts["nets"] += 1
        terms = [(term, term_shapes(term)) for term in list(net.getITerms()) + list(net.getBTerms())]
        segments, vias, found = contacts(net, terms)
        counts["segments"] += len(segments)
        counts["vias"] += len(vias)
        touching = {}
        for point, layer, kind in found:
            counts[kind] += 1
            for index, (term, shapes) in enumerate(terms):
                if any(inside(shape, *point) for shape in shapes.get(layer, ())):
                    counts["on pin " + kind] += 1
                    touching.setdefault((index, point, layer), set()).add(kind)
        aps = {}
        for (index, point, layer), kinds in touching.items():
            term, shapes = terms[index]
            if index not in aps:
                aps[index] = (access.of_iterm(term, shapes) if isinstance(term, odb.dbITerm)
                              else access.of_bterm(term, shapes))
            searched = kinds & {"truncated", "via"}
            kind = "/".join(sorted(searched or kinds))
            for iteration in iterations:
                x_spans, y_spans = grids[iteration]
                for x_span in spans_holding(x_spans, point[0]):
                    for y_span in spans_holding(y_spans, point[1]):
                        box = (x_span[0], y_span[0], x_span[1], y_span[1])
                        if any(inside(box, x, y) for x, y, _ in aps[index]):
                            continue
                        record = (iteration, name_of(term), name, point, layer, kind, box, aps[index])
                        (predicted if searched else unsearched).append(record)

    if access.off_shape:
        print(f"FAIL {len(access.off_shape)} of {access.checked} access points plus the instance "
              f"location miss the pin shapes, e.g. {access.off_shape[:EXAMPLES]}")
        sys.exit(2)

    print(f"db {args.db}")
    print(f"gcell grid x {axes[0][:3]} y {axes[1][:3]}, iterations {iterations}")
    print(f"nets with a kept wire {counts['nets']}, segments {counts['segments']}, vias {counts['vias']}")
    print(f"segment ends: truncated {counts['truncated']} ({counts['on pin truncated']} on a pin), "
          f"extended {counts['extended']} ({counts['on pin extended']} on a pin), "
          f"variable {counts['variable']} ({counts['on pin variable']} on a pin); "
          f"vias on a pin {counts['on pin via']}")
    print(f"access points checked on their pin shapes: {access.checked}")
    for iteration, pin, net, point, layer, kind, box, aps in predicted:
        listed = " ".join(f"{l}:{x},{y}" for x, y, l in sorted(aps, key=lambda a: (a[2], a[0], a[1])))
        print(f"PREDICT iteration {iteration} pin {pin} net {net} point {point[0]},{point[1]} {layer} "
              f"({'via' if kind == 'via' else kind + ' end'}) worker {box[0]},{box[1]} {box[2]},{box[3]} "
              f"access points ({len(aps)}): {listed}")
    for iteration, pin, net, point, layer, kind, box, aps in unsearched[:EXAMPLES]:
        print(f"note: iteration {iteration} pin {pin} net {net} point {point[0]},{point[1]} {layer} "
              f"has no access point in worker {box[0]},{box[1]} {box[2]},{box[3]}, but the "
              f"{kind} end there is not searched for pins")
    pins = sorted({record[1] for record in predicted})
    nets = sorted({record[2] for record in predicted})
    print(f"eco-access: {len(pins)} pins on {len(nets)} nets predicted to stop the route "
          f"(DRT-1231); {len(unsearched)} extended ends on a pin without an access point in their worker")
    if any(record[0] > 0 for record in predicted):
        print("note: iterations 1 and 2 open only the workers that hold markers, so their "
              "predictions stop the route only where a marker falls")
    if args.out:
        with open(args.out, "w") as stream:
            stream.writelines(f"{net}\n" for net in nets)
    sys.exit(1 if predicted else 0)


main()
