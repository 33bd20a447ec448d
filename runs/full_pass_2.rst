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
for the placement and tree steps, whose logs in this pass's folder were overwritten by the rebuild described below.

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

The ECO's detailed route converged in 3,641, 500, 374, 20, 9 and 0 markers, in about an hour (eight
threads, 26 GB peak); the fill, the GDS (``make ... final views``, with the filled database held by ``-o``,
since a brief revert of ``grid.tcl`` had made make rebuild this folder's grid, placement and tree with the
old grid; the routed chain was untouched) and the views followed.

Final reports (``make final``, extracted parasitics, both corners in one session)
--------------------------------------------------------------------------------

======= ============================== ==============================
Mode    Slow corner                    Fast corner
======= ============================== ==============================
func    setup -10.0 ps, hold +7.9 ps   setup +232.6 ps, hold +4.2 ps
bist    setup -10.0 ps, hold +14.3 ps  setup +272.8 ps, hold +4.5 ps
shift   setup +629.1 ps, hold -0.4 ps  setup +811.9 ps, hold -3.7 ps
======= ============================== ==============================

The setup miss is a clock gating check: the update buffer's ICG cells sit near the root of the tree (157 ps at
SS) while the trainer register that launches their enable sits at a leaf (349 ps), so the enable's long cone
(``u_trainer.l3_ota_q`` to ``u_ub.g_entry[5].u_gate.u_icg/ENA``, 806 ps of logic) loses 190 ps to the tree::

      348.8 ^ u_trainer.l3_ota_q$_SDFF_PP0_/CLK
     1154.6 v u_ub.g_entry[5].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     1201.3 ^ u_ub.g_entry[5].u_gate.u_icg/CLK      157.4 ps of clock network
                             -10.0   slack (VIOLATED)

The shift misses of -0.4 and -3.7 ps are hold checks between the two clocks, which the flow SDC leaves
unrepaired (it treats them as asynchronous); the root delay of ``hclk`` cut them from -143 ps.

The project's own checks on this database
-----------------------------------------

- ``make check-clocks`` (nine mode and corner sessions): pass. ``clk`` registers 307.4 to 374.7 ps at SS (skew
  67.3 ps), 185.9 to 229.2 ps at FF; the 604 port registers at most 12.6 ps from the mean (allowed 53.6);
  the SRAM clock pins 7.1 to 46.2 ps after the register mean at SS; ``hclk`` registers 326.4 to 329.7 ps at
  SS. Clock-path slew at most 36.7 ps at SS (limit 60 ps, 4,869 pins).
- ``make scan-sim`` on the final database: every chain shifts 704 bits with no mismatch and no unknown.
- ``check_floorplan.py``: 56.7% of the L, eight chains of 604 registers, one lockup latch; ``check_slvt.py``:
  0.6% SLVT of 52,294 cells; ``make sim-icarus``: pass, and fails without the core reset.

Whole sign-off run
------------------

``signoff run signoff/alaotra_btb.toml -j 8 -D flow=build/flow_c --record`` (signoff 1.6d), about 20 minutes;
it wrote ``runs/signoff.csv``. Passed: ``lock``, ``size``, ``design``, ``bench``, ``coverage``, ``mutants``,
``goals``, ``gatesim`` (every bench run on both netlists, BIST on all sixteen macros included), ``equiv``,
``rtl``, ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``,
``drc``, ``lvs``, ``corners``, ``parasitics``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
(those that the run printed as failed failed only on pending rows of ``full_pass_1`` under which nothing failed
any more; the rows are gone). ``antenna`` is not applicable: the kit has no antenna rules. Open, with the
figures in ``signoff/pending``:

- ``slack``: setup -10.0 ps at SS in ``func`` and ``bist`` (the ICG gating checks above, 12 endpoints), hold
  -2.4 ps at FF and -1.4 ps at SS in ``func`` and ``shift`` (``train_slot`` into
  ``u_trainer.g_skid[1].entry_q[3]``, 5 endpoints).
- ``electrical``: two data pins at 320.5 ps of slew at SS against Liberty's 320 ps.

Figures: ``synth_cells`` 49,352, ``cell_area_um2`` 7,232.5, ``wire_length_um`` 738,290, ``power_mw`` 104.6 (an
estimate on the typical-only SRAM model), ``setup_slack_ns`` -0.0100, ``hold_slack_ns`` -0.0024. The drop map
of VDD (``runs/ir_vdd_full_pass_2.png``, ``scripts/drop_map.py``) peaks at 9.7 mV (1.39%) at the upper arm's
left edge; VSS peaks at 10.4 mV (1.49%). Coarse VDD drop in mV, 20 um squares::

    200   8.2   8.2   5.0   6.0   5.2   4.2
    180   9.7   7.9     .   7.6   6.5   4.1
    160   4.6   6.0   4.8   5.3   5.4   5.6
    140   5.0   5.2   4.7   5.8   5.1   5.3
    120   6.2   5.5     .   5.9   5.1   4.8
    100   3.7   3.1   2.4   5.7   4.4   5.1   4.9   4.7   5.2   4.4   4.0
     80   2.8   2.1   2.1   2.5   4.1   6.3   8.0   5.2   7.2   7.8   8.1
     60   2.8   1.9   2.1   2.2   4.5   7.5   8.6   9.0   8.3   9.3   9.4
     40   1.8   1.7   1.7   2.2   4.0   6.7   8.1   7.4   7.2   7.9   7.6
     20   1.8   2.1   2.2   1.7   3.4   7.3   8.1   8.4   8.0   9.0   8.4
      0   1.6   1.8   1.8   2.1   3.6   5.6   7.0   7.8   7.6   7.7   8.8
            0    20    40    60    80   100   120   140   160   180   200

Next: the ICG clock pins want a later tap of the tree (or their enables an earlier start), and ``train_slot``'s
hold wants its margin at the port; neither was tried in this pass.
