Second full pass: balanced tree, port buffers and bump-aligned M9
==================================================================

Run ``full_pass_2`` is the flow of commit ``c0b62be`` (RTL of ``f5d5786``: the frozen RTL with the flush unit's
busy flags registered) from synthesis to the GDS and the views, at eight threads, in its own build folder
(``make FLOW=build/flow_c ...``). Against ``full_pass_1`` it has the balanced clock tree and the fabric clock's
root delay (``runs/cts_balanced.rst``), a buffer at every switching port, the chain ends kept off synchronizer
first stages, and M9 in VSS and VDD pairs under every column of bumps. Every timing and power figure rests on
the typical-only SRAM model and is an estimate.

The grid change was made while this pass was at its tree stage; make saw the new ``grid.tcl`` and rebuilt the
grid, placement, tree and global route with it before detailed routing, so the routed database carries the new
M9 (checked on ``route.odb``: VSS straps at 3.11 + 12.5k um, VDD at 9.11 + 12.5k um). A second build folder
from the same grid (``build/flow_d``) gave the same global-route slack to 0.1 ps, and its logs stand in below
for the placement and tree steps, whose logs in this pass's folder were overwritten by a stray rerun.

================================ ============== ===================== ================ ==========================
Stage                            Setup WNS, SS  Setup TNS, SS         Hold WNS, FF     Other
================================ ============== ===================== ================ ==========================
Placement (ideal clocks)         +3.9 ps        0                                      318 input and 156 output
                                                                                       port buffers
Clock tree, before repair        -240.0 ps      -4,164 ps             -32.0 ps         hclk root: 13 delay buffers
Clock tree, after repair         +0.1 ps        0                     +3.7 ps          2,032 hold buffers
Global route, after repair       -0.4 ps        -0.4 ps               +5.0 ps          overflow 0, 35.6% usage,
                                                                                       79 hold buffers
Detailed route                                                                          28,701, 7,364, 6,797, 331,
                                                                                       5, 0 markers; 70 min,
                                                                                       23.4 GB peak
Routed and extracted, before ECO -45.9 ps       -1,243.5 ps           -2.6 ps
ECO repair (routed parasitics)   +1.2 ps        0                     +5.0 ps          53 resized (48 by Vt),
                                                                                       12 repair and 83 hold
                                                                                       buffers, 696 nets rerouted
================================ ============== ===================== ================ ==========================

The ECO's detailed route (3,641 and then 500 markers in its first two iterations, about 15 minutes each) was
still running when this part of the record was written.
