#!/usr/bin/env python3
"""Compare the timing groups of the cells that a netlist uses across the corners' Liberty files.

A timing group is keyed by (pin, related_pin, timing_type, timing_sense, when). Every used cell
whose groups differ between corners is listed with its instance count. Each group gives timing
arcs, one for each edge of the related pin and edge of the pin that its sense and tables allow
(a positive_unate cell_rise gives rise to rise, a non_unate one rise and fall to rise). The check
fails when a used cell has an arc, (related_pin, pin, timing_type, from edge, to edge), at one
corner and no group at another corner gives that arc, so that a session of that corner alone
leaves it untimed. It also fails when a used cell is missing at some corners, or at every corner
unless it matches a --physical pattern, and when an input is missing or has a line that cannot
be parsed. Groups that only split the same arcs differently (another `when`, or an extra default
group without one) are listed but pass.

The first corner given is the link corner of a session that reads all of them, as OpenSTA links
the netlist to the first library that has a cell. In such a session a group of another corner
with no equivalent link group is not used, and a link group with no equivalent at another corner
is timed there with the link corner's tables. Both are listed, for information.
"""

import argparse
import bisect
import collections
import fnmatch
import gzip
import multiprocessing
import os
import re
import sys

RISE_TABLES = {"cell_rise", "rise_constraint", "rise_propagation"}
FALL_TABLES = {"cell_fall", "fall_constraint", "fall_propagation"}

LIBERTY_STATEMENT = re.compile(
    r"""\s*(?:
      (?P<close>\})\s*;?
    | (?P<name>[A-Za-z_][\w.\[\]-]*)\s*
      (?: \((?P<args>(?:"[^"]*"|[^()"])*)\)\s*(?:(?P<open>\{)|;?)
        | :\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}"]*?)\s*;?[ \t]*(?=\n|\}|$)
      )
    )""",
    re.X,
)
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise InputError(f"{path}: cannot be read ({error})")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == text[-1] == '"':
        text = text[1:-1]
    return text


def parse_liberty(path):
    """Return the library name and, for each cell, its timing groups as tuples of
    (pin, related_pin, timing_type, timing_sense, when, sdf_cond, table names)."""
    text = read_text(path)
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    text = text.replace("\\\r\n", " \n").replace("\\\n", " \n")

    library = None
    cells = {}
    stack = []
    timing = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_STATEMENT.match(text, position)
        if match is None or match.end() == position:
            line = line_of(text, position)
            shown = text[position:].lstrip().split("\n", 1)[0][:80]
            raise InputError(f"{path}:{line}: cannot parse '{shown}'")
        position = match.end()

        if match.group("close"):
            if not stack:
                raise InputError(f"{path}:{line_of(text, match.start())}: unbalanced '}}'")
            kind, _ = stack.pop()
            if kind == "timing":
                timing = None
            continue

        name = match.group("name")
        if match.group("open"):
            args = [unquote(arg) for arg in match.group("args").split(",") if arg.strip()]
            kinds = [kind for kind, _ in stack]
            if name == "library" and not stack:
                library = args[0] if args else ""
            elif name == "cell" and kinds == ["library"]:
                cells[args[0]] = []
            elif name == "timing" and kinds[:2] == ["library", "cell"] and len(kinds) > 2 \
                    and all(kind in ("pin", "bus", "bundle") for kind in kinds[2:]):
                pin = stack[-1][1]
                cell = stack[1][1][0]
                timing = {"pin": pin, "related": [], "timing_type": "combinational", "timing_sense": "",
                          "when": "", "sdf_cond": "", "tables": set(), "line": line_of(text, match.start())}
                cells[cell].append(timing)
            elif timing is not None and kinds[-1] == "timing":
                timing["tables"].add(name)
            stack.append((name, args))
            continue

        if timing is not None and stack[-1][0] == "timing" and match.group("value") is not None:
            value = unquote(match.group("value"))
            if name in ("related_pin", "related_bus_pins"):
                timing["related"].extend(value.split())
            elif name in ("timing_type", "timing_sense"):
                timing[name] = value
            elif name in ("when", "sdf_cond"):
                timing[name] = re.sub(r"\s+", "", value)

    if stack:
        raise InputError(f"{path}: {len(stack)} groups left open at the end of the file")
    if library is None:
        raise InputError(f"{path}: no library group")

    groups = {}
    for cell, timings in cells.items():
        expanded = []
        for timing in timings:
            if not timing["related"]:
                raise InputError(f"{path}:{timing['line']}: timing group of {cell} has no related_pin")
            for pin in timing["pin"]:
                for related in timing["related"]:
                    expanded.append((pin, related, timing["timing_type"], timing["timing_sense"],
                                     timing["when"], timing["sdf_cond"], frozenset(timing["tables"])))
        groups[cell] = expanded
    return library, groups


def arcs_of(group):
    pin, related, timing_type, sense, _, _, tables = group
    arcs = set()
    for to_edge, names in (("rise", RISE_TABLES), ("fall", FALL_TABLES)):
        if not names & tables:
            continue
        other = "fall" if to_edge == "rise" else "rise"
        if timing_type == "rising_edge" or timing_type.endswith("_rising"):
            from_edges = ("rise",)
        elif timing_type == "falling_edge" or timing_type.endswith("_falling"):
            from_edges = ("fall",)
        elif timing_type in ("min_pulse_width", "minimum_period"):
            from_edges = (to_edge,)
        elif sense == "positive_unate":
            from_edges = (to_edge,)
        elif sense == "negative_unate":
            from_edges = (other,)
        else:
            from_edges = ("rise", "fall")
        for from_edge in from_edges:
            arcs.add((related, pin, timing_type, from_edge, to_edge))
    return frozenset(arcs)


def describe(key):
    pin, related, timing_type, sense, when = key
    text = f"{related} -> {pin} {timing_type}"
    if sense:
        text += f" {sense}"
    return text + (f" when {when}" if when else " (no when)")


def read_verilog(path):
    text = read_text(path)
    text = re.sub(r"\(\*.*?\*\)", lambda match: " " * len(match.group(0)), text, flags=re.S)
    text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^[ \t]*`[^\n]*", "", text, flags=re.M)
    newlines = [match.start() for match in re.finditer("\n", text)]

    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instance = re.compile(rf"({identifier})\s*(?:#\s*\(.*?\)\s*)?({identifier})\s*(?:\[[^\]]*\])?\s*\((.*)\)\s*$", re.S)
    declaration = re.compile(r"(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam|"
                             r"defparam|genvar|integer)\b")
    statement = re.compile(r"((?:\\\S*\s|[^;\\])*);")
    modules = {}
    current = None
    position = 0
    while True:
        match = statement.match(text, position)
        if match is None:
            rest = text[position:].strip()
            if rest.startswith("endmodule") and current is not None:
                current = None
                rest = rest[len("endmodule"):].strip()
            if rest:
                line = bisect.bisect_left(newlines, text.rindex(rest)) + 1
                raise InputError(f"{path}:{line}: cannot parse '{rest.splitlines()[0][:80]}'")
            break
        body = match.group(1)
        start = match.start(1) + len(body) - len(body.lstrip())
        body = body.strip()
        position = match.end()
        while body.startswith("endmodule"):
            if current is None:
                raise InputError(f"{path}:{bisect.bisect_left(newlines, start) + 1}: endmodule outside a module")
            current = None
            body = body[len("endmodule"):].lstrip()
        line = bisect.bisect_left(newlines, start) + 1
        if not body:
            continue
        if body.startswith("module"):
            name = re.match(rf"module\s+({identifier})", body)
            if name is None or current is not None:
                raise InputError(f"{path}:{line}: cannot parse module header")
            current = name.group(1)
            modules[current] = collections.Counter()
            continue
        if current is None:
            raise InputError(f"{path}:{line}: statement outside a module: '{body[:80]}'")
        if declaration.match(body):
            continue
        found = instance.match(body)
        if found is None:
            raise InputError(f"{path}:{line}: cannot parse '{body.splitlines()[0][:80]}'")
        modules[current][found.group(1)] += 1
    if current is not None:
        raise InputError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module")

    children = {master for counts in modules.values() for master in counts if master in modules}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top modules ({' '.join(tops[:5])})")

    totals = collections.Counter()

    def flatten(module, factor, depth):
        if depth > 100:
            raise InputError(f"{path}: module hierarchy deeper than 100 levels at {module}")
        for master, count in modules[module].items():
            if master in modules:
                flatten(master, factor * count, depth + 1)
            else:
                totals[master] += factor * count

    flatten(tops[0], 1, 0)
    return totals


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    totals = collections.Counter()
    declared = None
    pending = ""
    pending_line = 0
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                if pending.strip():
                    raise InputError(f"{path}:{pending_line}: component not ended by ';'")
                break
            if not pending.strip():
                pending_line = number
            pending += line
            while ";" in pending:
                component, pending = pending.split(";", 1)
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", component)
                if found is None:
                    raise InputError(f"{path}:{pending_line}: cannot parse '{component.strip()[:80]}'")
                totals[found.group(2)] += 1
                pending_line = number
        else:
            raise InputError(f"{path}: no COMPONENTS section" if declared is None else f"{path}: no END COMPONENTS")
    if sum(totals.values()) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, found {sum(totals.values())}")
    return totals


def read_netlist(path):
    if re.search(r"\.def(\.gz)?$", path):
        return read_def(path)
    if re.search(r"\.s?v(\.gz)?$", path):
        return read_verilog(path)
    raise InputError(f"{path}: not a Verilog (.v) or DEF (.def) netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--corner", nargs="+", action="append", metavar="NAME LIB", required=True,
                        help="a corner's name and its Liberty files; the first corner is the link corner")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--all-cells", action="store_true", help="compare every cell of the libraries")
    parser.add_argument("--netlist", help="Verilog (.v) or DEF (.def, .def.gz)")
    parser.add_argument("--physical", action="append", default=[], metavar="PATTERN",
                        help="cells expected to have no Liberty at any corner (fill, taps)")
    options = parser.parse_args()
    if bool(options.netlist) == options.all_cells:
        parser.error("give either a netlist or --all-cells")
    for corner in options.corner:
        if len(corner) < 2:
            parser.error(f"corner {corner[0]} has no Liberty file")
    names = [corner[0] for corner in options.corner]
    if len(set(names)) != len(names):
        parser.error("corner names repeat")

    try:
        usage = read_netlist(options.netlist) if options.netlist else None
        paths = [path for corner in options.corner for path in corner[1:]]
        for path in paths:
            if not os.path.isfile(path):
                raise InputError(f"{path}: no such file")
        with multiprocessing.Pool(max(1, options.threads)) as pool:
            parsed = dict(zip(paths, pool.map(parse_liberty, paths)))
    except InputError as error:
        print(f"check-arcs: FAIL {error}")
        return 1

    # cells by corner, each from the first library that has it
    corners = collections.OrderedDict()
    for corner in options.corner:
        name, files = corner[0], corner[1:]
        cells = {}
        for path in files:
            library, groups = parsed[path]
            for cell, cell_groups in groups.items():
                cells.setdefault(cell, (library, cell_groups))
        corners[name] = cells
        libraries = sorted({parsed[path][0] for path in files})
        print(f"corner {name}: {len(files)} files, {len(cells)} cells, libraries {' '.join(libraries)}")

    link = names[0]
    every = set().union(*(cells.keys() for cells in corners.values()))
    if usage is None:
        usage = collections.Counter({cell: 0 for cell in every})
    else:
        print(f"netlist {options.netlist}: {sum(usage.values())} instances of {len(usage)} masters")

    failures = []
    differing = []
    physical = []
    for cell in sorted(usage):
        present = [name for name in names if cell in corners[name]]
        if not present:
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in options.physical):
                physical.append(cell)
            else:
                failures.append(f"{cell} ({usage[cell]} instances) has no Liberty cell at any corner")
            continue
        if len(present) != len(names):
            missing = [name for name in names if name not in present]
            failures.append(f"{cell} ({usage[cell]} instances) has no Liberty cell at {' '.join(missing)}")
            continue

        # groups, arcs and the groups that OpenSTA holds equivalent across corners
        keys = {}
        arcs = {}
        equivalents = {}
        for name in names:
            groups = corners[name][cell][1]
            keys[name] = collections.Counter(group[:5] for group in groups)
            arcs[name] = set().union(*(arcs_of(group) for group in groups)) if groups else set()
            equivalents[name] = {(group[0], group[1], group[2], group[4], group[5], arcs_of(group)): group[:5]
                                 for group in groups}

        if all(keys[name] == keys[link] and arcs[name] == arcs[link] for name in names):
            continue
        lines = []
        for key in sorted(set().union(*keys.values())):
            counts = [keys[name][key] for name in names]
            if len(set(counts)) > 1:
                held = [f"{name}" + (f" x{count}" if count > 1 else "") for name, count in zip(names, counts) if count]
                lines.append(f"    {describe(key)}: {' '.join(held)} only")
        for name in names[1:]:
            for equivalent, key in sorted(equivalents[name].items(), key=lambda item: item[1]):
                if equivalent not in equivalents[link]:
                    lines.append(f"    joint session: {describe(key)} of {name} is not used")
            for equivalent, key in sorted(equivalents[link].items(), key=lambda item: item[1]):
                if equivalent not in equivalents[name]:
                    lines.append(f"    joint session: {describe(key)} is timed at {name} with {link} tables")
        untimed = []
        for name in names:
            for other in names:
                for related, pin, timing_type, from_edge, to_edge in sorted(arcs[name] - arcs[other]):
                    untimed.append(f"{related} {from_edge} -> {pin} {to_edge} {timing_type} at {name}, untimed at {other}")
        differing.append((cell, usage[cell], lines, untimed))
        for arc in untimed:
            failures.append(f"{cell} ({usage[cell]} instances): {arc}")

    if differing:
        print(f"\ncells whose timing groups differ between {', '.join(names)}:")
        print(f"{'cell':<28} {'instances':>9}  arcs")
        for cell, count, lines, untimed in differing:
            shown = count if options.netlist else "-"
            print(f"{cell:<28} {shown:>9}  {'UNTIMED AT A CORNER' if untimed else 'same arcs at every corner'}")
            for line in lines:
                print(line)
    if physical and options.netlist:
        print(f"\nphysical cells without Liberty: "
              + ", ".join(f"{cell} {usage[cell]}" for cell in physical))

    affected = sum(count for _, count, _, _ in differing)
    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"check-arcs: FAIL, {len(failures)} findings")
        return 1
    print(f"check-arcs: pass, {len(differing)} cells ({affected} instances) differ in their groups, "
          f"none leaves an arc untimed at a corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
