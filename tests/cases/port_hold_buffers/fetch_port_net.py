"""A bad input for scripts/port_hold_buffers.tcl: a copy of a database with one kit hold buffer,
named as repair names its own, on the net of the port fetch_addr[7] in front of its port buffer. That
input feeds the fetch stage's even-bank set, whose paths have far less than 20 ps of setup at 937 ps,
so the report must name the buffer and fail.

usage: openroad -no_init -exit -python tests/cases/port_hold_buffers/fetch_port_net.py IN.odb OUT.odb
"""
import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
port = block.findBTerm("fetch_addr[7]")
if port is None:
    sys.exit("no port fetch_addr[7]")
net = port.getNet()
loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
if not loads:
    sys.exit("fetch_addr[7] drives no cell")
master = db.findMaster("HB4xp67_ASAP7_75t_R")
buffer = odb.dbInst_create(block, master, "hold_case_fetch_addr")
after = odb.dbNet_create(block, "hold_case_fetch_addr_net")
for load in loads:
    load.disconnect()
    load.connect(after)
buffer.findITerm("A").connect(net)
buffer.findITerm("Y").connect(after)
x, y = loads[0].getInst().getLocation()
buffer.setLocation(x, y)
buffer.setPlacementStatus("PLACED")
print(f"hold_case_fetch_addr now drives {len(loads)} loads of fetch_addr[7]")
odb.write_db(db, sys.argv[2])
