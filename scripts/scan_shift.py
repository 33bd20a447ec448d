#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
CHAIN_SPREAD = 0.05
MARGIN = 100
PERIOD_NS = 10
LIBRARY_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}_SS_nldm_220123.lib"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MACRO_MODEL = "verilog/fakeram_256x64.v"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop():
    print(f"scan-sim: {len(failures)} failures")
    sys.exit(1)


# liberty functions
def tokens(text):
    for token in re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&|+^()]", text):
        yield token


class Expression:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def either(self):
        node = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("|", node, self.both())
        return node

    def both(self):
        node = self.exclusive()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("&", node, self.exclusive())
        return node

    def exclusive(self):
        node = self.unary()
        while self.peek() == "^":
            self.take()
            node = ("^", node, self.unary())
        return node

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("!", self.unary())
        token = self.take()
        if token == "(":
            node = self.either()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            raise ValueError(f"unexpected {token!r}")
        while self.peek() == "'":
            self.take()
            node = ("!", node)
        return node

    def verilog(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return node[1]
        if node[0] == "const":
            return f"1'b{node[1]}"
        if node[0] == "!":
            return f"~{self.verilog(node[1])}"
        return f"({self.verilog(node[1])} {node[0]} {self.verilog(node[2])})"

    def value(self, values, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return values[node[1]]
        if node[0] == "const":
            return node[1]
        if node[0] == "!":
            return 1 - self.value(values, node[1])
        left, right = self.value(values, node[1]), self.value(values, node[2])
        return {"&": left & right, "|": left | right, "^": left ^ right}[node[0]]

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return {node[1]}
        return set().union(*(self.names(child) for child in node[1:] if isinstance(child, tuple)))


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unterminated liberty group")


def attribute(text, name):
    match = re.search(rf"(?<![A-Za-z_]){name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def read_cell(text):
    cell = {"pins": {}, "order": []}
    for match in re.finditer(r"(?<![A-Za-z_])pin\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.start():group_end(text, match.start())]
        nested = body.find("{", body.find("{") + 1)
        head = body if nested < 0 else body[:nested]
        direction = attribute(head, "direction")
        if direction not in ("input", "output"):
            continue
        cell["pins"][match.group(1)] = (direction, attribute(head, "function"))
        cell["order"].append(match.group(1))
    for kind in ("ff", "latch"):
        match = re.search(rf"(?<![A-Za-z_]){kind}\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{{", text)
        if match:
            body = text[match.start():group_end(text, match.start())]
            cell[kind] = {"state": match.group(1), "inverse": match.group(2),
                          "clock": attribute(body, "clocked_on" if kind == "ff" else "enable"),
                          "next": attribute(body, "next_state" if kind == "ff" else "data_in")}
    gating = attribute(text, "clock_gating_integrated_cell")
    if gating:
        cell["gate"] = gating
        for role in ("clock", "enable", "test"):
            pin = re.search(rf"pin\s*\(\s*(\w+)\s*\)\s*\{{[^{{}}]*clock_gate_{role}_pin\s*:\s*true", text)
            cell[role] = pin.group(1) if pin else None
        pin = re.search(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*clock_gate_out_pin\s*:\s*true", text)
        cell["out"] = pin.group(1) if pin else None
    return cell


def read_liberty(platform, wanted):
    cells = {}
    for vt in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            path = platform / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}"
            if not path.is_file():
                fail(f"liberty file {path} is missing")
                continue
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) in wanted:
                    cells[match.group(1)] = read_cell(text[match.start():group_end(text, match.start())])
    return cells


# netlist
def net_key(text):
    text = text.strip()
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


def read_netlist(path):
    text = Path(path).read_text()
    ports, instances, assigns = {}, {}, []
    for statement in text.split(";"):
        statement = re.sub(r"^\s*(module\s+\S+\s*\(.*?\)\s*)", "", statement, flags=re.S).strip()
        if not statement or statement.startswith(("wire", "endmodule", "//")):
            continue
        declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            ports.setdefault(("bus", name), (direction, high, low))
            continue
        if statement.startswith("assign"):
            lhs, rhs = statement[len("assign"):].split("=", 1)
            assigns.append((net_key(lhs), net_key(rhs)))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise ValueError(f"unparsed netlist statement: {statement[:120]}")
        master, name, body = instance.groups()
        pins = {pin: net_key(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body)
                if net.strip()}
        instances[name] = (master, pins)
    return ports, instances, assigns


# scan chains, traced through the netlist
class Netlist:
    def __init__(self, ports, instances, assigns, cells):
        self.ports, self.instances, self.cells = ports, instances, cells
        self.loads, self.driver, self.forward, self.kinds = {}, {}, {}, {}
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ("input",))[0] if cell else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for lhs, rhs in assigns:
            self.forward.setdefault(rhs, []).append(lhs)
            self.driver[lhs] = ("assign", rhs)

    def kind(self, name):
        master = self.instances[name][0]
        if master not in self.kinds:
            self.kinds[master] = self.classify(self.cells.get(master))
        return self.kinds[master]

    @staticmethod
    def classify(cell):
        if cell is None:
            return None
        if "ff" in cell and {"SI", "SE"} <= set(cell["pins"]):
            return "scan"
        if "ff" in cell:
            return "flop"
        if "latch" in cell:
            return "latch"
        if "gate" in cell:
            return "gate"
        if inversion(cell) is not None:
            return "buffer"
        return "logic"

    def successors(self, net, ports):
        """Scan inputs, latch inputs and output ports that a net reaches through buffers and inverters."""
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.append(("port", net, inverted))
            for lhs in self.forward.get(net, []):
                pending.append((lhs, inverted))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "scan" and pin == "SI" or kind == "latch" and pin == data_pin(self.cells[self.instances[name][0]]):
                    found.append((name, pin, inverted))
                elif kind == "buffer":
                    cell = self.cells[self.instances[name][0]]
                    output = output_pins(cell)[0]
                    target = self.instances[name][1].get(output)
                    if target:
                        pending.append((target, inverted ^ inversion(cell)))
        return found

    def source(self, net):
        """The port or cell pin that drives a net, seen back through buffers and inverters."""
        inverted = 0
        for _ in range(64):
            if net in self.ports:
                return net, inverted
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            if self.kind(name) != "buffer":
                return f"{name}/{pin}", inverted
            cell = self.cells[self.instances[name][0]]
            inverted ^= inversion(cell)
            net = self.instances[name][1].get(input_pins(cell)[0])
        return None, inverted

    def clock(self, net):
        """The clock port behind a clock pin, through buffers and clock gates."""
        for _ in range(16):
            source, _ = self.source(net)
            if source is None or "/" not in source:
                return source
            name = source.rsplit("/", 1)[0]
            cell = self.cells.get(self.instances[name][0])
            if cell is None or "gate" not in cell:
                return source
            net = self.instances[name][1].get(cell["clock"], "")
        return None


def input_pins(cell):
    return [pin for pin in cell["order"] if cell["pins"][pin][0] == "input"]


def output_pins(cell):
    return [pin for pin in cell["order"] if cell["pins"][pin][0] == "output"]


def data_pin(cell):
    names = Expression(cell["latch"]["next"]).names()
    return next(iter(names)) if len(names) == 1 else None


def inversion(cell):
    """1 for an inverter, 0 for a buffer, None for anything else."""
    if any(key in cell for key in ("ff", "latch", "gate")):
        return None
    inputs, outputs = input_pins(cell), output_pins(cell)
    if len(inputs) != 1 or len(outputs) != 1 or not cell["pins"][outputs[0]][1]:
        return None
    function = Expression(cell["pins"][outputs[0]][1])
    low, high = function.value({inputs[0]: 0}), function.value({inputs[0]: 1})
    return None if low == high else low


def state_output(cell, group, state):
    output = output_pins(cell)[0]
    return Expression(cell["pins"][output][1]).value({cell[group]["state"]: state, cell[group]["inverse"]: 1 - state})


def shift_inversion(cell):
    """Whether the register's output is the inverse of its scan or latch input."""
    if "ff" in cell:
        next_state = Expression(cell["ff"]["next"])
        results = {state_output(cell, "ff", next_state.value({"D": data, "SE": 1, "SI": bit})) ^ bit
                   for data in (0, 1) for bit in (0, 1)}
    else:
        next_state = Expression(cell["latch"]["next"])
        results = {state_output(cell, "latch", next_state.value({data_pin(cell): bit})) ^ bit for bit in (0, 1)}
    if len(results) != 1:
        raise ValueError("register does not pass its scan input")
    return results.pop()


def trace(netlist):
    chains, owner = [], {}
    outputs = {f"scan_out[{k}]" for k in range(CHAINS)}
    for bus in ("scan_in", "scan_out"):
        width = sum(1 for key in netlist.ports if isinstance(key, str) and re.fullmatch(rf"{bus}\[\d+\]", key))
        if width != CHAINS:
            fail(f"{bus} has {width} bits, and the block has {CHAINS} chains")
    for k in range(CHAINS):
        start, end = f"scan_in[{k}]", f"scan_out[{k}]"
        chain = {"length": 0, "latches": [], "parity": 0, "reached": False, "flops": [], "clocks": {}}
        chains.append(chain)
        if netlist.ports.get(start) != "input" or netlist.ports.get(end) != "output":
            fail(f"chain {k} has no {start} or {end} port")
            continue
        net, position, last_clock, latched = start, "scan_in", None, False
        while True:
            found = netlist.successors(net, outputs)
            if not found:
                fail(f"chain {k} ends at {position} after {chain['length']} registers without reaching {end}")
                break
            if len(found) > 1:
                fail(f"chain {k} forks after {position}: " + ", ".join(f"{name}/{pin}" for name, pin, _ in found[:4]))
                break
            name, pin, inverted = found[0]
            chain["parity"] ^= inverted
            if name == "port":
                if pin != end:
                    fail(f"chain {k} reaches {pin} instead of {end} after {chain['length']} registers")
                chain["reached"] = pin == end
                break
            if name in owner:
                fail(f"{name} is on chain {owner[name]} and again on chain {k}")
                break
            owner[name] = k
            cell = netlist.cells[netlist.instances[name][0]]
            chain["parity"] ^= shift_inversion(cell)
            if netlist.kind(name) == "scan":
                chain["length"] += 1
                chain["flops"].append(name)
                clock = netlist.clock(netlist.instances[name][1].get("CLK", ""))
                chain["clocks"][clock] = chain["clocks"].get(clock, 0) + 1
                if last_clock not in (None, clock) and not latched:
                    fail(f"chain {k} passes from {last_clock} to {clock} at {name} without a lockup latch")
                last_clock, latched = clock, False
                enable, inverted = netlist.source(netlist.instances[name][1].get("SE", ""))
                if enable != "scan_en" or inverted:
                    fail(f"{name}/SE is driven by {enable or 'nothing'}{' inverted' if inverted else ''}, not by scan_en")
            else:
                clock = netlist.clock(netlist.instances[name][1].get(cell["latch"]["clock"].strip("!"), ""))
                chain["latches"].append(f"{name} on {clock} after register {chain['length']}")
                if clock not in ("clk", "hclk"):
                    fail(f"lockup latch {name} of chain {k} is clocked from {clock or 'no clock port'}")
                latched = True
            net = netlist.instances[name][1].get(output_pins(cell)[0])
            position = name
            if net is None:
                fail(f"chain {k} stops at {name}, whose output is open")
                break

    loose = [name for name in netlist.instances if netlist.kind(name) in ("scan", "flop", "latch") and name not in owner]
    if loose:
        fail(f"{len(loose)} registers are on no chain, among them " + ", ".join(loose[:5]))
    lengths = [chain["length"] for chain in chains]
    if min(lengths) == 0:
        fail("a chain holds no register")
    elif max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {CHAIN_SPREAD:.0%}")
    return chains


# cell models from the liberty functions
def model(name, cell):
    lines = [f"module {name} ({', '.join(cell['order'])});"]
    lines += [f"  {cell['pins'][pin][0]} {pin};" for pin in cell["order"]]
    if "gate" in cell:
        if cell["gate"] != "latch_posedge_precontrol" or None in (cell["clock"], cell["enable"], cell["out"]):
            raise ValueError(f"{name}: clock gate of type {cell['gate']} has no model")
        enable = f"{cell['enable']} | {cell['test']}" if cell["test"] else cell["enable"]
        lines += ["  reg enabled;",
                  f"  always @* if (!{cell['clock']}) enabled = {enable};",
                  f"  assign {cell['out']} = {cell['clock']} & enabled;"]
    for group in ("ff", "latch"):
        if group not in cell:
            continue
        state, inverse = cell[group]["state"], cell[group]["inverse"]
        clock, next_state = Expression(cell[group]["clock"]), Expression(cell[group]["next"]).verilog()
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        if group == "ff":
            tree = clock.tree
            edge = "negedge" if tree[0] == "!" else "posedge"
            pin = tree[1][1] if tree[0] == "!" else tree[1]
            lines.append(f"  always @({edge} {pin}) {state} <= {next_state};")
        else:
            lines.append(f"  always @* if ({clock.verilog()}) {state} = {next_state};")
    for pin in output_pins(cell):
        function = cell["pins"][pin][1]
        if function:
            lines.append(f"  assign {pin} = {Expression(function).verilog()};")
        elif "gate" not in cell:
            raise ValueError(f"{name}/{pin} has no function")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# shift stimulus: alternating, then pairs, then pseudo-random bits, a different sequence for each chain
def patterns(length):
    result = []
    for k in range(CHAINS):
        generator = random.Random(1000 + k)
        bits = [(position + k) % 2 for position in range(64)] + [(position // 2) % 2 for position in range(32)]
        bits += [generator.getrandbits(1) for _ in range(length - len(bits))]
        result.append(bits)
    return result


def bench(ports, cycles, timeout_ns):
    connections = []
    declarations = []
    for key, value in ports.items():
        if not isinstance(key, tuple):
            continue
        name = key[1]
        direction, high, low = value
        width = f"[{high}:{low}] " if high is not None else ""
        if name in ("clk", "hclk", "scan_in", "scan_out", "test_mode", "scan_en"):
            continue
        if direction == "input":
            declarations.append(f"  logic {width}{name} = '0;")
        else:
            declarations.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
{chr(10).join(declarations)}
  logic [7:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer trace;

  // shift mode: both clocks on one 10 ns waveform
  always #{PERIOD_NS // 2} clk = ~clk;
  always #{PERIOD_NS // 2} hclk = ~hclk;

  alaotra_btb dut (
    .clk(clk), .hclk(hclk), .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    {(", " + chr(10) + "    ").join(connections)}
  );

  // each input bit is applied half a cycle before its edge, and each output read half a cycle after
  initial begin
    $readmemb("stimulus.txt", stimulus);
    trace = $fopen("scan_out.txt", "w");
    scan_in = stimulus[0];
    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(trace, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
    end
    @(negedge clk);
    $fwrite(trace, "%b\\n", scan_out);
    $fclose(trace);
    $display("SHIFT DONE %0d cycles", {cycles});
    $finish;
  end

  initial begin
    #{timeout_ns};
    $display("SHIFT TIMEOUT");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for build and run")
    arguments = parser.parse_args()
    started = time.time()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.netlist).is_file():
        fail(f"{arguments.netlist} does not exist")
        stop()

    # netlist and cells
    ports, instances, assigns = read_netlist(arguments.netlist)
    masters = {master for master, _ in instances.values()}
    cells = read_liberty(platform, masters)
    macro_model = (platform / MACRO_MODEL).read_text()
    macros = set(re.findall(r"^\s*module\s+(\w+)", macro_model, flags=re.M))
    models = []
    for master in sorted(masters):
        if master in cells:
            try:
                models.append(model(master, cells[master]))
            except ValueError as error:
                fail(str(error))
        elif master in macros:
            continue
        elif all(not pins for name_master, pins in instances.values() if name_master == master):
            models.append(f"module {master};\nendmodule\n")
        else:
            fail(f"no liberty cell or model for {master}")
    print(f"netlist {arguments.netlist}: {len(instances)} instances of {len(masters)} cells")
    if failures:
        stop()

    # chains
    netlist = Netlist(ports, instances, assigns, cells)
    chains = trace(netlist)
    print(f"{'chain':>5} {'registers':>9} {'clk':>5} {'hclk':>5} {'latches':>7} {'inverting':>9}")
    for k, chain in enumerate(chains):
        clocks = chain["clocks"]
        other = sorted(str(clock) for clock in clocks if clock not in ("clk", "hclk"))
        print(f"{k:>5} {chain['length']:>9} {clocks.get('clk', 0):>5} {clocks.get('hclk', 0):>5} "
              f"{len(chain['latches']):>7} {'yes' if chain['parity'] else 'no':>9}"
              + (f"  lockup {', '.join(chain['latches'])}" if chain["latches"] else ""))
        if other:
            fail(f"chain {k} has registers clocked from {', '.join(other[:3])}, not from clk or hclk")
    if failures:
        stop()

    # shift simulation
    longest = max(chain["length"] for chain in chains)
    length = longest + MARGIN
    cycles = length + longest + 2
    stimulus = patterns(length)
    with open(out / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            bits = [stimulus[k][cycle] if cycle < length else 0 for k in range(CHAINS)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    (out / "cells.v").write_text("".join(models))
    # the kit's SRAM model has an edge-sensitive path delay that Icarus cannot parse
    (out / "fakeram_256x64.v").write_text(re.sub(r"\n\s*specify.*?endspecify", "", macro_model, flags=re.S))
    (out / "scan_shift_tb.sv").write_text(bench({key: value for key, value in ports.items() if isinstance(key, tuple)},
                                                cycles, (cycles + 10) * PERIOD_NS))
    sources = ["cells.v", "fakeram_256x64.v", str(Path(arguments.netlist).resolve()), "scan_shift_tb.sv"]
    if arguments.simulator == "icarus":
        build = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources
        run = ["vvp", "-n", "scan_shift.vvp"]
    else:
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
                 "--top-module", "scan_shift_tb", "-Mdir", "obj", "-j", "4"] + sources
        run = ["obj/Vscan_shift_tb", "+verilator+rand+reset+2", "+verilator+seed+11"]
    (out / "scan_out.txt").unlink(missing_ok=True)
    for step, command in (("build", build), ("run", run)):
        begun = time.time()
        if shutil.which(command[0]) is None and not (out / command[0]).exists():
            fail(f"{command[0]} is not installed")
            stop()
        try:
            result = subprocess.run(command, cwd=out, capture_output=True, text=True,
                                    timeout=max(1, arguments.timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            fail(f"{arguments.simulator} {step} timed out after {arguments.timeout} s")
            stop()
        (out / f"{step}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print((result.stdout + result.stderr)[-3000:])
            fail(f"{arguments.simulator} {step} exited with {result.returncode}")
            stop()
        print(f"{arguments.simulator} {step}: {time.time() - begun:.1f} s")
    if "SHIFT DONE" not in result.stdout:
        fail("the bench timed out" if "SHIFT TIMEOUT" in result.stdout else "the bench did not finish")
        stop()

    # compare: sample i is read after edge i+1, and pattern bit j, taken at edge j+1, leaves after edge j+length
    samples = (out / "scan_out.txt").read_text().split()
    if len(samples) != cycles:
        fail(f"the bench wrote {len(samples)} of {cycles} samples")
        stop()
    print(f"{'chain':>5} {'bits':>5} {'mismatches':>10} {'unknown':>7}  result")
    for k, chain in enumerate(chains):
        observed = [sample[CHAINS - 1 - k] for sample in samples]
        expected = [str(bit ^ chain["parity"]) for bit in stimulus[k]]
        window = observed[chain["length"] - 1:chain["length"] - 1 + length]
        unknown = sum(bit not in "01" for bit in window)
        mismatches = sum(seen != want for seen, want in zip(window, expected))
        note = ""
        if mismatches:
            best = min(((sum(seen != str(int(want) ^ flip) for seen, want in zip(observed[delay - 1:delay - 1 + length], expected)),
                         delay, flip) for delay in range(1, cycles - length + 2) for flip in (0, 1)))
            note = "; the pattern is not found at any shift"
            if best[0] < length // 4:
                note = (f"; best fit {best[0]} mismatches at {best[1]} cycles"
                        + (", inverted against the trace" if best[2] else ""))
            fail(f"chain {k}: {mismatches} of {length} bits differ, {unknown} unknown, at {chain['length']} cycles{note}")
        elif unknown:
            fail(f"chain {k}: {unknown} unknown bits")
        print(f"{k:>5} {length:>5} {mismatches:>10} {unknown:>7}  {'fail' if mismatches or unknown else 'pass'}{note}")
    print(f"scan-sim: {time.time() - started:.0f} s in all")
    if failures:
        stop()
    print("scan-sim: pass")


if __name__ == "__main__":
    main()
