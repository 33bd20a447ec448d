Release 1.1.1
=============

Release 1.1.1 is commit ``f4a4b8e``. Against release 1.1 (``b5b3d72``) it changes one thing in the layout: the
ECO moves the scan chains' lockup latch ``scan_lockup_7`` onto a leaf of the arm's tree that opens it with the
registers (``flow/latch.tcl``, commit ``7df7f73``), since sign-off counts the latch among ``clk``'s sinks at
the falling edge less half a period, and in 1.1 it opened 17.9 ps after the registers' latest arrival. The
RTL, the bench, the constraints, the margins, the outline, the macros, the pins and the grid are those of 1.1,
and no timing exception was added. ``make check-clocks`` reports latches as sign-off counts them since
``cac7524``, which 1.1.1 includes.

The build
---------

Run ``full_pass_8`` is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``f4a4b8e`` in an empty build
folder, at eight threads, with an empty home folder and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the
environment: 3 h 21 min from synthesis to the end of the project's checks, beside trial runs of other work at
three and four threads. Then
``signoff run signoff/alaotra_btb.toml --release`` ran on the same build.

=================================================== ============================================================
Run                                                 Verdict
=================================================== ============================================================
``make signoff SIGNOFF_ARGS=--record``              SIGNOFF PASS: 27 passed; not applicable: lock, frozen,
                                                    antenna, rebuilt, levels, faults, record; every project
                                                    check passed
``signoff run signoff/alaotra_btb.toml --release``  SIGNOFF PASS: 28 passed; not applicable: lock, frozen,
                                                    antenna, rebuilt, levels, faults; 16 min
=================================================== ============================================================

``lock`` is not applicable in a clone without the locked limits beside it. In the working checkout, where they
are present, ``signoff run signoff/alaotra_btb.toml --only lock`` passed (3 of 3) at ``d05cd1e``, whose locked limits and bench are those of ``f4a4b8e``.

The project's checks in the same run: floorplan and chains, SLVT, ``make check-clocks`` in nine mode and corner
pairs (latches included), the scan shift on the final netlist, the four-state check and its bad case, the
corner arcs, the views, the pin order, hold coverage and ``make check-handoff-timing`` (20 port groups in each of
nine mode and corner pairs, worst difference 0.00 ps). ``runs/signoff.csv`` is this build's record; against
1.1's it moves setup from +15.17 to +15.24 ps, power from 104.613 to 104.614 mW and the wire by 7 um.

The ECO repeats
---------------

Every saved database of ``full_pass_8`` was compared by content (``scripts/db_content.py``: netlist, placement,
wires and guides) with release 1.1's run ``full_pass_7`` up to the filled database, and with run ``eco_latch``
for the ECO and final databases. ``eco_latch`` ran this ECO, at the same commit's flow, on a copy of
``full_pass_7``'s filled database and its extraction.

============================ ========================= ==========================================
Stage                        Compared with             Result
============================ ========================= ==========================================
synthesis                    ``full_pass_7``           equal, the source-path attributes aside
floorplan, scan, grid        ``full_pass_7``           equal
global placement, placement  ``full_pass_7``           equal
tree, global route           ``full_pass_7``           equal
detailed route, fill         ``full_pass_7``           equal
ECO                          ``eco_latch``             equal (423,874 instances with fillers, 55,888
                                                       nets, every wire and guide)
final (after the patch)      ``eco_latch``             equal
============================ ========================= ==========================================

No stage differs. This is the first time that the detailed route and the ECO have each been run twice from one
input: both ran at eight threads on this machine, so the thread count is still not varied.

Clocks
------

Figures from ``make check-clocks`` of ``full_pass_8`` (midway between early and late arrival) and sign-off's
``clocks`` check.

=========================================== ============================ ============================
Figure                                      1.1 (``full_pass_7``)        1.1.1 (``full_pass_8``)
=========================================== ============================ ============================
Sign-off ``clock_skew_ns``, SS              51.7 ps                      33.7 ps
Lockup latch opens, SS (from the mean)      348.4 ps (+36.1 ps)          322.4 ps (+10.0 ps)
``clk`` register skew, SS / TT / FF         33.7 / 28.2 / 27.9 ps        33.7 / 28.2 / 27.9 ps
Registers and latch, SS / TT / FF           51.7 ps at SS                33.7 / 28.2 / 27.9 ps
Mean insertion, SS / TT / FF                312.3 / 234.9 / 191.8 ps     312.3 / 234.9 / 191.8 ps
Port registers from the mean, SS / TT / FF  14.3 / 11.9 / 11.7 ps        14.3 / 11.9 / 11.7 ps
Worst slew at any pin of the tree, SS       54.1 ps                      54.1 ps (``clkbuf_4_10_0_hclk/A``)
Skew in ``bist`` and ``shift``, SS          33.7, 33.7 ps                33.7, 33.7 ps
=========================================== ============================ ============================

The latch now hangs on ``clknet_4_6__leaf_clk_arm`` and opens 10.0 ps after the register mean at SS, 4.7 ps at
TT and 3.5 ps at FF, inside the registers' spread at every corner; the registers' clocks are unchanged.

Slack and the rest
------------------

Sign-off on ``full_pass_8``, every figure that touches a macro an estimate:

=============== ============================== ==============================
Mode, corner    1.1 setup, hold                1.1.1 setup, hold
=============== ============================== ==============================
func, SS        +15.2, +9.4 ps                 +15.2, +9.5 ps
func, TT        +170.3, +5.8 ps                +170.3, +5.9 ps
func, FF        +236.9, +2.8 ps                +238.1, +2.8 ps
bist, SS        +15.2, +9.4 ps                 +15.2, +9.5 ps
shift, SS       +618.9, +9.4 ps                +616.1, +9.5 ps
=============== ============================== ==============================

Cells (54,510 placed, 52,229 from synthesis), cell area (7,429.4 um2), SLVT (332 cells, 0.6%), hold buffers
(590: 317 on scan links, 273 on port inputs), power at TT (104.6 mW, 91.4 mW of it in the macros) and the static
drop (VDD 1.39%, VSS 1.55%) are those of 1.1; the wire is 783,148 um.

What stays open
---------------

- 273 hold buffers sit on port inputs: the budgets put each input's earliest change 0 ps after the reference
  register, and the arm's capture registers see the clock up to 29 ps later at FF (``runs/hold_margin.rst``).
- 317 hold buffers sit on scan links between leaves; 3,815 of the 4,825 links join registers of one leaf.
- Hold at FF is +2.8 ps by design of the lower margins. The flow neither repairs nor compares hold at TT;
  sign-off reads +5.9 ps there.
- The global-route estimate scatters against the extraction by about 13 ps either way on single paths
  (``runs/parasitics_calibration.rst``); the ECO repairs what it leaves.
- Hold repair may spend setup (``-allow_setup_violations``), as the trial ``latch_tree`` showed.
- 696 leaf balancing delay cells remain in the tree.
- Releases 1.1 and 1.1.1 are one build each at eight threads; their databases are equal stage for stage.
