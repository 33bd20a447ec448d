import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import interface_plan  # noqa: E402
import pin_order  # noqa: E402

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "bidirect": "inout", "in": "input", "out": "output",
              "i": "input", "o": "output", "b": "inout"}
SUPPLIES = ("VDD", "VSS")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def plan_ports(path):
    with open(path) as handle:
        text = handle.read()
    try:
        table = interface_plan.ports(text)
        _, _, side = interface_plan.pin_order(text, table)
    except interface_plan.PlanError as error:
        sys.exit(f"FAIL {path}: {error}")
    return table, side


def buses(bit_directions):
    """Bit directions as ports: name -> (direction, width)."""
    found = {}
    for bit, direction in bit_directions.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        found.setdefault(name, []).append((index, direction))
    result = {}
    for name, members in found.items():
        directions = {direction for _, direction in members}
        indices = sorted(index for index, _ in members if index is not None)
        if len(directions) != 1:
            fail(f"{name} has bits of several directions: {sorted(directions)}")
        if indices and (len(indices) != len(members) or indices != list(range(len(indices)))):
            gaps = sorted(set(range(indices[-1] + 1)) - set(indices))
            fail(f"{name} has bits 0 to {indices[-1]} without {', '.join(f'{name}[{bit}]' for bit in gaps)}")
        result[name] = (directions.pop(), len(members))
    return result


def compare(kind, found, netlist, plan):
    """Ports of a view against the netlist's and the plan's, by name, direction and width."""
    for name in sorted(set(netlist) | set(found)):
        if name not in found:
            fail(f"{kind}: port {name} of the netlist is missing")
        elif name not in netlist:
            fail(f"{kind}: port {name} is not in the netlist")
        elif found[name] != netlist[name]:
            fail(f"{kind}: port {name} is {found[name][0]} [{found[name][1]}], the netlist's is "
                 f"{netlist[name][0]} [{netlist[name][1]}]")
    for name in sorted(set(plan) | set(found)):
        if name in SUPPLIES:
            continue
        if name not in found:
            fail(f"{kind}: planned port {name} is missing")
        elif name not in plan:
            fail(f"{kind}: port {name} is not planned")
        elif found[name] != plan[name][:2]:
            fail(f"{kind}: port {name} is {found[name][0]} [{found[name][1]}], planned {plan[name][0]} "
                 f"[{plan[name][1]}]")


def scan_log(kind, path, allowed=()):
    with open(path) as handle:
        for line in handle:
            if re.match(r"(\[WARNING|\[ERROR|Warning|Error)", line) and not any(code in line for code in allowed):
                fail(f"{kind}: {line.strip()}")


def read_dump(path):
    dump = {"port": {}, "supply": [], "shape": {}, "obstruction": [], "unconnected": [], "size": None, "instance": None,
            "instances": None}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "port" and len(words) >= 3:
                dump["port"][words[1].replace("\\", "")] = DIRECTIONS.get(words[2].lower(), words[2].lower())
            elif words[0] == "shape" and len(words) == 7:
                dump["shape"].setdefault(words[1], []).append((words[2], *map(float, words[3:])))
            elif words[0] == "obstruction" and len(words) == 6:
                dump["obstruction"].append((words[1], *map(float, words[2:])))
            elif words[0] == "supply" and len(words) == 2:
                dump["supply"].append(words[1])
            elif words[0] == "unconnected":
                dump["unconnected"].append(words[1])
            elif words[0] == "size" and len(words) == 3:
                dump["size"] = (float(words[1]), float(words[2]))
            elif words[:2] == ["instance", "pins"]:
                match = re.fullmatch(r"instance pins (\d+), unconnected (\d+)", line.strip())
                dump["instance"] = tuple(map(int, match.groups())) if match else None
            elif words[0] == "instances" and len(words) == 2 and words[1].isdigit():
                dump["instances"] = int(words[1])
    return dump


def netlist_ports(path):
    dump = read_dump(path)
    if not dump["port"] or not dump["instances"]:
        sys.exit(f"FAIL {path} holds no ports or instances of the netlist")
    return buses({bit: direction for bit, direction in dump["port"].items() if bit not in SUPPLIES})


def check_abstract(dump, netlist, plan, side):
    ports = dump["port"]
    compare("abstract", buses({bit: direction for bit, direction in ports.items() if bit not in SUPPLIES}), netlist, plan)
    if dump["size"] is None or any(abs(value - side) > 0.001 for value in dump["size"]):
        fail(f"abstract: size {dump['size']}, planned {side:g} by {side:g} um")
    bits = interface_plan.port_bits(plan)
    for bit in sorted(set(bits) & set(dump["shape"])):
        _, edge, layer = bits[bit]
        places = {(shape[0], pin_order.place_on_edge(shape[1:], side)[0]) for shape in dump["shape"][bit]}
        if places != {(layer, edge)}:
            fail(f"abstract: {bit} is on {', '.join(f'the {e} edge on {m}' for m, e in sorted(places))}, "
                 f"planned on the {edge} edge on {layer}")
    for bit in sorted(set(bits) - set(dump["shape"])):
        if bit in ports:
            fail(f"abstract: {bit} has no shape")
    for supply in SUPPLIES:
        if ports.get(supply) != "inout" or supply not in dump["shape"]:
            fail(f"abstract: no {supply} pin with shapes")
    half = side / 2
    notch = [layer for layer, x1, y1, x2, y2 in dump["obstruction"] if x2 > half + 0.001 and y2 > half + 0.001]
    if notch:
        fail(f"abstract: obstructions on {len(notch)} layers ({notch[0]} to {notch[-1]}) cover the notch "
             f"above x = y = {half:g} um, outside the L")
    if dump["unconnected"]:
        fail(f"abstract: {len(dump['unconnected'])} pins of u_btb are not connected by the top, "
             f"among them {dump['unconnected'][:3]}")
    scan_log("abstract", arguments.dump, ("ORD-2011", "ODB-0394"))
    print(f"abstract: {len(ports)} pins, {len(dump['obstruction'])} obstructions, size {dump['size']}")


def check_liberty(dump, netlist, plan):
    compare("liberty", buses(dump["port"]), netlist, plan)
    if dump["instance"] is None:
        fail("liberty: no count of the instance's pins")
    elif dump["instance"][1]:
        fail(f"liberty: {dump['instance'][1]} of the {dump['instance'][0]} pins of u_btb are not connected by the top")
    scan_log("liberty", arguments.dump)
    print(f"liberty: {len(dump['port'])} pins and {len(dump['supply'])} supply pins, u_btb {dump['instance'][0]} pins "
          f"linked with {dump['instance'][1]} unconnected")


def check_yosys(path, netlist, plan):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    block = modules.get("alaotra_btb")
    if block is None or "chip_top" not in modules:
        sys.exit(f"FAIL yosys: {path} holds no alaotra_btb or chip_top")
    if not block.get("attributes", {}).get("blackbox"):
        fail("yosys: alaotra_btb is not a black box of the library")
    found = {name: (DIRECTIONS[port["direction"]], len(port["bits"])) for name, port in block["ports"].items()}
    compare("yosys", found, netlist, plan)
    cells = [cell for cell in modules["chip_top"]["cells"].values() if cell["type"] == "alaotra_btb"]
    if len(cells) != 1:
        fail(f"yosys: chip_top holds {len(cells)} instances of alaotra_btb")
    print(f"yosys: {len(found)} ports")


def check_spef(path, report, netlist, plan):
    ports = {}
    with open(path) as handle:
        if not handle.readline().startswith("*SPEF"):
            sys.exit(f"FAIL spef: {path} does not begin with *SPEF")
        for line in handle:
            if line.startswith("*PORTS"):
                break
        else:
            sys.exit(f"FAIL spef: {path} has no *PORTS section")
        for line in handle:
            words = line.split()
            if not words:
                break
            if len(words) < 2 or words[1].lower() not in DIRECTIONS:
                sys.exit(f"FAIL spef: cannot read the port line {line.strip()!r}")
            ports[words[0].replace("\\", "")] = DIRECTIONS[words[1].lower()]
    compare("spef", buses({bit: direction for bit, direction in ports.items() if bit not in SUPPLIES}), netlist, plan)
    with open(report) as handle:
        text = handle.read()
    counts = re.findall(r"Found (\d+) unannotated drivers", text)
    partial = re.findall(r"Found (\d+) partially unannotated drivers", text)
    if not counts or not partial:
        sys.exit(f"FAIL spef: {report} has no annotation counts")
    loads = dict(re.findall(r"^unannotated (\S+) loads (\d+)$", text, re.MULTILINE))
    if len(loads) != int(counts[0]):
        fail(f"spef: {counts[0]} drivers unannotated, {len(loads)} of them looked up")
    loaded = sorted(name for name, count in loads.items() if int(count))
    if loaded or int(partial[0]):
        fail(f"spef: {len(loaded)} drivers with loads unannotated, among them {loaded[:3]}, "
             f"and {partial[0]} partially annotated")
    scan_log("spef", report)
    print(f"spef: {len(ports)} ports; {counts[0]} drivers without parasitics, {len(loaded)} of them with loads; "
          f"{partial[0]} partially annotated")


def check_sdc(path, clock_period):
    """A mode's constraints as sta reads them; with --clock-period CLOCK=PS, that clock's period must be PS,
    so that a speed bin's constraints are seen to carry the bin's period."""
    with open(path) as handle:
        text = handle.read()
    clocks = re.findall(r"^clocks (.+)$", text, re.MULTILINE)
    if not clocks:
        sys.exit(f"FAIL sdc: {path} has no clock list")
    periods = dict(re.findall(r"^clock (\S+) period (\S+)$", text, re.MULTILINE))
    if clock_period:
        name, _, wanted = clock_period.partition("=")
        if name not in periods:
            sys.exit(f"FAIL sdc: {path} gives no period for clock {name}")
        if abs(float(periods[name]) - float(wanted)) > 0.01:
            fail(f"sdc: clock {name} has a period of {periods[name]} ps, not the {wanted} ps expected")
    scan_log("sdc", path)
    print(f"sdc: clocks {clocks[0]}; periods " + ", ".join(f"{name} {period}" for name, period in sorted(periods.items())))


def mutate(lef, out, pin, action):
    """A copy of an abstract with one pin removed, or moved to the top edge, as a bad input for the checks."""
    with open(lef) as handle:
        text = handle.read()
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.MULTILINE | re.DOTALL)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not block or not size:
        sys.exit(f"FAIL {lef} has no pin {pin} or no SIZE")
    if action == "remove":
        changed = ""
    else:
        top = float(size.group(2))
        changed = re.sub(r"RECT\s+[-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+ ;",
                         f"RECT 20 {top - 0.24:g} 20.024 {top:g} ;", block.group(0))
    with open(out, "w") as handle:
        handle.write(text[: block.start()] + changed + text[block.end():])


def write_top(plan, out):
    lines = ["module chip_top ("]
    names = list(plan)
    for index, name in enumerate(names):
        direction, width, _, _ = plan[name]
        bus = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {bus}{name}{',' if index + 1 < len(names) else ''}")
    lines += [");", "", "  alaotra_btb u_btb ("]
    for index, name in enumerate(names):
        lines.append(f"    .{name}({name}){',' if index + 1 < len(names) else ''}")
    lines += ["  );", "", "endmodule", ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


parser = argparse.ArgumentParser(description="ports of the hand-off views against the netlist and the plan")
parser.add_argument("--plan", default="doc/interface.rst")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("top")
command.add_argument("out")
for kind in ("netlist", "abstract", "liberty", "yosys"):
    command = commands.add_parser(kind)
    command.add_argument("dump")
    command.add_argument("--netlist", required=kind != "netlist")
command = commands.add_parser("mutate")
command.add_argument("lef")
command.add_argument("out")
command.add_argument("pin")
command.add_argument("action", choices=("remove", "move"))
command = commands.add_parser("linked")
command.add_argument("dump")
command.add_argument("--netlist", required=True)
command = commands.add_parser("sdc")
command.add_argument("dump")
command.add_argument("--clock-period", help="CLOCK=PS: the period that the constraints must give CLOCK")
command = commands.add_parser("spef")
command.add_argument("spef")
command.add_argument("report")
command.add_argument("--netlist", required=True)
arguments = parser.parse_args()

table, die_side = plan_ports(arguments.plan)
if arguments.command == "top":
    write_top(table, arguments.out)
    sys.exit(0)
if arguments.command == "mutate":
    mutate(arguments.lef, arguments.out, arguments.pin, arguments.action)
    sys.exit(0)
for path in (getattr(arguments, "dump", None), getattr(arguments, "spef", None), getattr(arguments, "report", None),
             getattr(arguments, "netlist", None)):
    if path and not os.path.isfile(path):
        sys.exit(f"FAIL {path} does not exist")
if arguments.command == "netlist":
    # the netlist against the plan, and a power netlist against the plain one with VDD and VSS added
    found = netlist_ports(arguments.dump)
    compare("netlist", found, netlist_ports(arguments.netlist) if arguments.netlist else found, table)
    supplies = {bit: direction for bit, direction in read_dump(arguments.dump)["port"].items() if bit in SUPPLIES}
    if arguments.netlist and supplies != {supply: "inout" for supply in SUPPLIES}:
        fail(f"netlist: supply ports {supplies}, not {' and '.join(SUPPLIES)} as inout")
    scan_log("netlist", arguments.dump, ("ORD-2011", "ODB-0394"))
    print(f"netlist: {len(found)} ports and {len(supplies)} supply ports, "
          f"{read_dump(arguments.dump)['instances']} instances")
elif arguments.command == "linked":
    linked, alone = read_dump(arguments.dump)["instances"], read_dump(arguments.netlist)["instances"]
    if not linked or linked != alone:
        fail(f"linked: the top holds {linked} instances, the netlist alone {alone}")
    scan_log("linked", arguments.dump, ("ORD-2011", "ODB-0394"))
    print(f"linked: chip_top holds {linked} instances")
elif arguments.command == "sdc":
    check_sdc(arguments.dump, arguments.clock_period)
else:
    reference = netlist_ports(arguments.netlist)
    if arguments.command == "abstract":
        check_abstract(read_dump(arguments.dump), reference, table, die_side)
    elif arguments.command == "liberty":
        check_liberty(read_dump(arguments.dump), reference, table)
    elif arguments.command == "yosys":
        check_yosys(arguments.dump, reference, table)
    else:
        check_spef(arguments.spef, arguments.report, reference, table)
sys.exit(1 if failures else 0)
