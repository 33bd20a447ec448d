"""Count the hold buffers of a database by the kind of path that needed them.

Hold buffers are the instances that timing repair names hold*. Each string of them is followed back
to the pin that drives it and forward to the pins that it feeds, and classed as:
  port input     driven from an input port (through its port buffer and any buffers or inverters)
  sram           driven by an SRAM macro or feeding one
  crossing       launched by a register of one clock and captured by a register of the other
  scan           feeds the scan input (SI) of a register
  port output    feeds an output port
  register       anything else between registers, through logic or not
Exits 1 when a hold buffer cannot be classed (it feeds nothing, or no pin drives it), and 2 when the
database cannot be read.

usage: openroad -no_init -exit -python scripts/hold_buffers.py DB [REPORT]
"""
import collections
import os
import sys

import odb

CLASSES = ("scan", "port input", "register", "sram", "crossing", "port output")
EXAMPLES = 5
# buffers and inverters followed back from a string of hold buffers to an input port
PORT_DEPTH = 8


def fail(message, status=2):
    print(f"FAIL {message}")
    sys.exit(status)


def is_hold(inst):
    return inst.getName().startswith("hold")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


class Clocks:
    """The clock port (clk or hclk) behind each register's clock pin."""

    def __init__(self):
        self.by_net = {}

    def root(self, net):
        seen = []
        while net is not None:
            name = net.getName()
            if name in self.by_net:
                found = self.by_net[name]
                break
            seen.append(name)
            bterms = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
            if bterms:
                found = bterms[0]
                break
            source = driver(net)
            if source is None or isinstance(source, odb.dbBTerm):
                found = None
                break
            inst = source.getInst()
            clock = inst.findITerm("CLK") or inst.findITerm("A")
            net = clock.getNet() if clock is not None else None
        else:
            found = None
        for name in seen:
            self.by_net[name] = found
        return found

    def of_register(self, inst):
        for name in ("CLK", "clk"):
            iterm = inst.findITerm(name)
            if iterm is not None and iterm.getNet() is not None:
                return self.root(iterm.getNet())
        return None


def is_register(inst):
    master = inst.getMaster()
    return master.isSequential() or master.getType() == "BLOCK"


def classify(block, chain_inputs, clocks):
    """chain_inputs: the net that drives the first buffer of a string."""
    source = driver(chain_inputs)
    if source is None:
        return None, "no driver"
    # the port buffer between an input port and the logic counts as part of the port
    if isinstance(source, odb.dbBTerm):
        return "port input", ""
    source_inst = source.getInst()
    # the port buffer and any buffers or inverters that repair put after it count as part of the port
    behind = source_inst
    for _ in range(PORT_DEPTH):
        if not behind.getMaster().getName().startswith(("BUF", "INV", "HB")):
            break
        upstream = input_net(behind)
        upstream_driver = driver(upstream) if upstream is not None else None
        if isinstance(upstream_driver, odb.dbBTerm):
            return "port input", ""
        if upstream_driver is None:
            break
        behind = upstream_driver.getInst()
    if source_inst.getMaster().getType() == "BLOCK":
        return "sram", ""

    # loads reachable through the string
    loads, ports = [], []
    stack = [chain_inputs]
    visited = set()
    while stack:
        net = stack.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_hold(inst):
                following = output_net(inst)
                if following is not None:
                    stack.append(following)
            else:
                loads.append(iterm)
        ports += [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    if not loads and not ports:
        return None, "feeds nothing"
    if any(load.getInst().getMaster().getType() == "BLOCK" for load in loads):
        return "sram", ""
    # the launching register, behind inverters and buffers
    launcher = source_inst
    for _ in range(4):
        if is_register(launcher):
            break
        inputs = [t for t in launcher.getITerms() if t.isInputSignal()]
        upstream = driver(inputs[0].getNet()) if len(inputs) == 1 and inputs[0].getNet() else None
        if not isinstance(upstream, odb.dbITerm):
            break
        launcher = upstream.getInst()
    launch = clocks.of_register(launcher) if is_register(launcher) else None
    for load in loads:
        inst = load.getInst()
        if launch is not None and is_register(inst):
            capture = clocks.of_register(inst)
            if capture is not None and capture != launch:
                return "crossing", ""
    if any(load.getMTerm().getName() == "SI" for load in loads):
        return "scan", ""
    if ports and not loads:
        return "port output", ""
    return "register", ""


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: openroad -no_init -exit -python scripts/hold_buffers.py DB [REPORT]")
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read a block from {path}")
    block = db.getChip().getBlock()

    buffers = [inst for inst in block.getInsts() if is_hold(inst)]
    clocks = Clocks()
    counts = collections.Counter()
    masters = collections.Counter()
    unclassed = []
    for inst in buffers:
        masters[inst.getMaster().getName()] += 1
        own = output_net(inst)
        if own is None or not any(t.isInputSignal() for t in own.getITerms()) and not any(
                b.getIoType() == "OUTPUT" for b in own.getBTerms()):
            unclassed.append(f"{inst.getName()}: drives nothing")
            continue
        # the first buffer of the string that this one belongs to
        head = inst
        for _ in range(len(buffers) + 1):
            net = input_net(head)
            source = driver(net) if net is not None else None
            if isinstance(source, odb.dbITerm) and is_hold(source.getInst()):
                head = source.getInst()
            else:
                break
        net = input_net(head)
        kind, reason = classify(block, net, clocks) if net is not None else (None, "no input net")
        if kind is None:
            unclassed.append(f"{inst.getName()}: {reason}")
        else:
            counts[kind] += 1

    lines = [f"db {path}", f"hold buffers {len(buffers)}"]
    for kind in CLASSES:
        lines.append(f"  {kind:12} {counts[kind]}")
    lines.append("masters " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
    for entry in unclassed[:EXAMPLES]:
        lines.append(f"FAIL not classed: {entry}")
    lines.append(f"hold-buffers: {'FAIL' if unclassed else 'PASS'}, {len(unclassed)} not classed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            out.write(text)
    sys.exit(1 if unclassed else 0)


main()
