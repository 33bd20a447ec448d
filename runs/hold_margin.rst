Hold repair margin
==================

Release 1.0 repaired hold after the tree and at global route to 10 ps past zero, on top of the
constraints' 8 ps hold uncertainty, and the ECO to 5 ps past zero on the extracted parasitics. The
10 ps were set from run ``full_pass_3``, before the wire RC was fitted (``runs/parasitics_calibration.rst``).
This note measures what the margin has to cover now, on run ``full_pass_5`` (commit ``8056be8``).

What the margin covers
----------------------

The margin covers the step from the flow's estimate to the extraction. Sign-off times the extraction, and
the flow's own extraction read every ``shift`` endpoint at FF but one within 1 ps of sign-off on that run
(``make check-hold-coverage``, ``runs/full_pass_5.rst``). The ECO repairs on the extraction, so an endpoint
that the estimate reads too well costs one ECO buffer, not a sign-off miss.

``make hold-estimate`` times ``grt.odb`` on the global-route estimate with the fitted wire RC, and
``fill.odb`` on its extraction, each in a session of the fast corner alone with the flow's constraints,
and compares the hold slack of every register data pin (``scripts/compare_hold_estimate.py``). On
``full_pass_5`` (15,681 endpoints; the netlist is the same in both, since detailed routing adds no cell):

=============================================== ==========================================
Hold at FF, estimate less extraction            Endpoints under 20 ps on the extraction
=============================================== ==========================================
Endpoints                                       3,225
Mean                                            +0.8 ps
10th, 50th, 90th percentile                     -1.3, +0.6, +3.2 ps
99th percentile                                 +9.1 ps
Worst                                           +15.0 ps
=============================================== ==========================================

The estimate's worst hold was +8.1 ps and the extraction's -1.0 ps, on one SRAM address pin whose estimate
was 14.9 ps too good; the ECO repaired it. The comparison then moves the 323 endpoints that repair had left
within 2 ps of its 10 ps margin to another margin, keeps each one's error, and counts those that would
fall under the ECO's margin on the extraction, which the ECO then has to repair:

============== ============== ============== ==============
Repair margin  ECO margin 0   ECO margin 2   ECO margin 5
============== ============== ============== ==============
10 ps          0              0              2
8 ps           0              1              9
7 ps           0              2              36
6 ps           1              5              71
5 ps           2              9              138
4 ps           5              36             210
============== ============== ============== ==============

The TT corner, which the flow does not repair, read hold at least 2.8 ps better than FF at every
endpoint of every mode in that run's sign-off tables, so a margin held at FF holds at TT too.

Margins chosen
--------------

- Repair after the tree and at global route: **5 ps** past zero (was 10). About 3% of the repaired
  endpoints (9 of 323) then reach the ECO.
- ECO on the extraction: **2 ps** past zero (was 5), which covers the 1 ps between the flow's extraction
  and sign-off's. With the ECO at 5 ps, the lower repair margin would send 43% of the repaired endpoints
  to the ECO instead.
- The patch stage's guard keeps its 10 ps (``guard_hold_margin``): a threshold swap is judged at SS, and a
  cell under 10 ps of hold at FF keeps its flavour.

The 10 ps were therefore more than the fitted estimate needs: the 99th percentile of its error is 9 ps,
but the ECO that follows repairs on the extraction, so the margin only sets how much is left to the ECO.

What the lower margin saves, at the tree stage
----------------------------------------------

Each trial repaired the same tree, with the chains reordered on it (``runs/tree_trials.rst``), in a session
of its own at three or four threads; hold buffers as ``scripts/hold_buffers.py`` counts them:

================ ================ ======= ========== =========== ========= =================
Margin           Hold cells       Total   Scan       Port input  Register  FF hold after
================ ================ ======= ========== =========== ========= =================
10 ps            ``BUFx2``        1,203   384        819         0         +9.5 ps
7 ps             ``BUFx2``        1,024   277        747         0         +6.5 ps
5 ps             ``BUFx2``        869     201        668         0         +5.0 ps
10 ps            ``HB*`` and      602     327        275         0         +10.0 ps
                 ``BUFx2``
5 ps             ``HB*`` and      456     186        270         0         +4.9 ps
                 ``BUFx2``
================ ================ ======= ========== =========== ========= =================

Every hold buffer that repair chose, once the kit's hold buffers were allowed, was ``HB4xp67_ASAP7_75t_R``.
The port-input class now follows a string of hold buffers back through up to eight buffers or inverters to
an input port; before, it stopped after the port buffer and counted the rest as register to register, which
put 267 of the 10 ps ``BUFx2`` trial's port-input buffers into the register class, and 295 of
``full_pass_5``'s final ones into the register (292) and scan (3) classes. Recounted, ``full_pass_5``'s final layout holds 2,463 scan, 883 port-input, 217 register,
19 SRAM and 1 crossing buffers (3,583 in all).

Port inputs
-----------

After the scan links, port inputs are the largest class. On ``tree_flow``'s tree before its repair
(``cts_tree.odb``, FF, placement estimate, the flow's constraints), 258 of the 339 timed input ports read hold
under 0 (median -9.4 ps, worst -27.5 ps, 4,690 ps short of 5 ps in all). A typical path::

    fetch_addr[18] -> input22032 (BUFx2) -> u_index.addr_q[18]/D
    reference clock pin core_reset_q/CLK, early     187.7 ps   (the register nearest the mean arrival)
    data at D                                       214.3 ps
    capture clock u_index.addr_q[18]/CLK, late      216.3 ps   (a leaf of the upper arm)
    + 8.0 ps uncertainty + 2.1 ps hold time         226.3 ps   slack -12.1 ps

The budget puts the port's earliest change 0 ps after the reference register's clock. The capture register's
clock arrives 28.6 ps after it at FF, of which about 20 ps is the 5% derate on two clock paths that share
only the root (no reconvergence credit for an input delay). With the budgets and derates of the
specification unchanged, each such port needs one hold buffer of the kit's, 273 in all at global route. An
earlier clock for the port-capture registers (they may lie within 53.6 ps of the mean) would cut this class at
a cost in input setup; it was not tried.

Not checked
-----------

- The margins were set from one build, with release 1.0.1's tree. On the first routed build with the new
  tree, the margins and the kit's hold buffers (run ``tree_flow``, ``runs/tree_trials.rst``), ``make
  hold-estimate`` read the estimate 0.6 ps better than the extraction on average over 2,578 endpoints under
  20 ps (90th percentile 1.4 ps, 99th 4.2 ps, worst 10.8 ps); the extraction had no endpoint under 0 at FF, none
  of the 41 endpoints repaired to the margin fell under 2 ps, and the ECO added no hold buffer.
- On that build's final layout, sign-off's slack check passed with hold +2.8 ps at FF, +5.8 ps at TT and +9.4 ps
  at SS in every mode (``signoff run --only slack,clocks,electrical``); the rest of sign-off has not run on it.
