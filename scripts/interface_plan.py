import re

EDGES = ("left", "bottom", "notch_vertical", "notch_horizontal")
EDGE_TITLES = {
    "left": "Left",
    "bottom": "Bottom",
    "notch_vertical": "Notch vertical",
    "notch_horizontal": "Notch horizontal",
    "top": "Top",
    "right": "Right",
}
DIRECTIONS = {"in": "input", "out": "output", "inout": "inout"}


class PlanError(Exception):
    pass


def edge_name(text):
    words = re.findall(r"[a-z]+", text.lower())
    if "notch" in words:
        for side in ("vertical", "horizontal"):
            if side in words:
                return f"notch_{side}"
    for side in ("left", "bottom", "top", "right"):
        if side in words:
            return side
    raise PlanError(f"no edge in {text!r}")


def sections(lines, underline):
    found = []
    for number in range(1, len(lines)):
        rule = lines[number]
        if rule and set(rule) == {underline} and len(rule) >= len(lines[number - 1]) > 0:
            if number + 1 < len(lines) and lines[number + 1] and set(lines[number + 1]) == {underline}:
                continue
            if number >= 2 and lines[number - 2] and set(lines[number - 2]) == {underline}:
                continue
            found.append((lines[number - 1].strip(), number + 1))
    result = {}
    for index, (title, start) in enumerate(found):
        end = found[index + 1][1] - 2 if index + 1 < len(found) else len(lines)
        result[title] = lines[start:end]
    return result


def tables(lines):
    """Simple tables of a block of lines, as (text before the table, header, rows)."""
    found = []
    border = re.compile(r"^=+( +=+)*$")
    number, text = 0, []
    while number < len(lines):
        if not border.match(lines[number]):
            text.append(lines[number])
            number += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[number])]
        rows, number = [], number + 1
        borders = 1
        while number < len(lines) and borders < 3:
            line = lines[number]
            number += 1
            if border.match(line):
                borders += 1
                continue
            if not line.strip():
                raise PlanError(f"blank line inside a table: {lines[number - 2]!r}")
            cells = []
            for index, (start, end) in enumerate(spans):
                stop = spans[index + 1][0] if index + 1 < len(spans) else len(line)
                cells.append(line[start:stop].strip())
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
        if borders != 3:
            raise PlanError("table without its closing border")
        found.append((" ".join(text), rows[0], rows[1:]))
        text = []
    return found


def names_in(cell):
    names = re.findall(r"``(\w+)``", cell)
    rest = re.sub(r"``\w+``", "", cell).replace(",", "").strip()
    if not names or rest:
        raise PlanError(f"cannot read the port cell {cell!r}")
    return names


def ports(text):
    """Ports of the interface's port tables: name -> (direction, width, edge, layer)."""
    lines = text.splitlines()
    top = sections(lines, "=")
    if "Ports" not in top:
        raise PlanError("no Ports section")
    found = {}
    for title, block in sections(top["Ports"], "-").items():
        block_tables = tables(block)
        if len(block_tables) != 1:
            raise PlanError(f"section {title} has {len(block_tables)} port tables, not one")
        before, header, rows = block_tables[0]
        prose = " ".join(block)
        columns = {name: index for index, name in enumerate(header)}
        if "Port" not in columns or "Width" not in columns:
            raise PlanError(f"section {title}: no Port or Width column in {header}")
        if "Dir" not in columns:
            stated = re.findall(r"\bare (inputs|outputs)\b", prose)
            if len(set(stated)) != 1:
                raise PlanError(f"section {title}: no Dir column and no single direction in its text")
            section_direction = stated[0][:-1]
        if "Edge" not in columns or "Layer" not in columns:
            stated = set(re.findall(r"\bon the ([\w' ]+?) edge, on (M\d)\b", prose))
            if len(stated) != 1:
                raise PlanError(f"section {title}: no Edge and Layer columns and no single edge in its text")
            section_edge, section_layer = stated.pop()
        for row in rows:
            if "Dir" in columns:
                direction = DIRECTIONS.get(row[columns["Dir"]])
                if direction is None:
                    raise PlanError(f"section {title}: direction {row[columns['Dir']]!r}")
            else:
                direction = section_direction
            if not row[columns["Width"]].isdigit():
                raise PlanError(f"section {title}: width {row[columns['Width']]!r}")
            width = int(row[columns["Width"]])
            if "Edge" in columns and "Layer" in columns:
                edge, layer = edge_name(row[columns["Edge"]]), row[columns["Layer"]]
            else:
                edge, layer = edge_name(section_edge), section_layer
            if not re.fullmatch(r"M\d", layer):
                raise PlanError(f"section {title}: layer {layer!r}")
            for name in names_in(row[columns["Port"]]):
                if name in found:
                    raise PlanError(f"port {name} is listed twice")
                found[name] = (direction, width, edge, layer)
    if not found:
        raise PlanError("no ports")
    return found


def bits(name, width, low=None, high=None):
    if width == 1:
        if low is not None:
            raise PlanError(f"bits of the single-bit port {name}")
        return [name]
    low = 0 if low is None else low
    high = width - 1 if high is None else high
    if not 0 <= low <= high < width:
        raise PlanError(f"bits {low} to {high} of {name}[{width}]")
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def expand(cell, port_table):
    """A cell of the pin-order table as groups of (pins, position), in order."""
    groups = []
    for part in cell.split(";"):
        part = part.strip()
        where = None
        annotation = re.search(r"\((lower half|upper half|at x = D/2)\)\s*$", part)
        if annotation:
            where = annotation.group(1)
            part = part[: annotation.start()].strip()
        pins = []
        interleave = re.compile(r"((?:``\w+\[i\]``,?\s*)+)for i = (\d+) to (\d+)")
        pieces = []
        position = 0
        for match in interleave.finditer(part):
            pieces.append(("list", part[position: match.start()]))
            pieces.append(("interleave", match))
            position = match.end()
        pieces.append(("list", part[position:]))
        for kind, piece in pieces:
            if kind == "interleave":
                names = re.findall(r"``(\w+)\[i\]``", piece.group(1))
                for name in names:
                    if name not in port_table:
                        raise PlanError(f"pin order names {name}, which is no port")
                for index in range(int(piece.group(2)), int(piece.group(3)) + 1):
                    for name in names:
                        if index >= port_table[name][1]:
                            raise PlanError(f"pin order names {name}[{index}] beyond its width")
                        pins.append(f"{name}[{index}]")
                continue
            for item in piece.split(","):
                item = re.sub(r"^then\b\s*", "", item.strip())
                if not item:
                    continue
                match = re.fullmatch(r"``(\w+)``(?: bits (\d+) to (\d+))?", item)
                if not match:
                    raise PlanError(f"cannot read {item!r} in the pin order")
                name = match.group(1)
                if name not in port_table:
                    raise PlanError(f"pin order names {name}, which is no port")
                low = int(match.group(2)) if match.group(2) else None
                high = int(match.group(3)) if match.group(3) else None
                pins.extend(bits(name, port_table[name][1], low, high))
        groups.append((pins, where))
    return groups


LIST_DIRECTIONS = {
    "left": "bottom to top",
    "bottom": "left to right",
    "notch_vertical": "upward from the inner corner",
    "notch_horizontal": "rightward from the inner corner",
}


def pin_order(text, port_table):
    """The planned order: edge -> (layer, [(pins, position)], stretch), plus the pin counts by edge."""
    lines = text.splitlines()
    top = sections(lines, "=")
    if "Pin order" not in top:
        raise PlanError("no Pin order section")
    found_tables = tables(top["Pin order"])
    if len(found_tables) != 2:
        raise PlanError(f"the Pin order section has {len(found_tables)} tables, not two")
    order = {}
    _, header, rows = found_tables[0]
    if header != ["Edge", "Direction of the list", "Pins in order"]:
        raise PlanError(f"pin order table header {header}")
    for edge_cell, direction, pins in rows:
        match = re.fullmatch(r"(.+?) \((?:x|y) = (?:0|D/2)\), (M\d)", edge_cell)
        if not match:
            raise PlanError(f"cannot read the edge {edge_cell!r}")
        edge = edge_name(match.group(1))
        if edge not in LIST_DIRECTIONS or not direction.startswith(LIST_DIRECTIONS[edge]):
            raise PlanError(f"cannot read the direction {direction!r} of the {edge} edge")
        stretch = None
        rest = direction[len(LIST_DIRECTIONS[edge]):].strip()
        if rest:
            span = re.fullmatch(r", [xy] = (0|D/2) to (D/2|D)", rest)
            if not span:
                raise PlanError(f"cannot read the direction {direction!r} of the {edge} edge")
            stretch = tuple({"0": 0.0, "D/2": 0.5, "D": 1.0}[value] for value in span.groups())
        order[edge] = (match.group(2), expand(pins, port_table), stretch)
    counts = {}
    _, header, rows = found_tables[1]
    if header[:2] != ["Edge", "Pins"]:
        raise PlanError(f"pin count table header {header}")
    for row in rows:
        if not row[1].isdigit():
            raise PlanError(f"pin count {row[1]!r}")
        counts[edge_name(row[0])] = int(row[1])
    side = re.search(r"side D = ([\d.]+) um", " ".join(top["Pin order"]))
    if not side:
        raise PlanError("no side D in the Pin order section")
    return order, counts, float(side.group(1))


def port_bits(port_table):
    return {bit: (direction, edge, layer)
            for name, (direction, width, edge, layer) in port_table.items()
            for bit in bits(name, width)}
