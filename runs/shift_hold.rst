Hold on the clock crossings in shift
====================================

The rebuild of release 1.0 missed hold in ``shift`` at FF by 0.8 ps on three BIST fail bits that
cross from ``clk`` into the ``hclk`` status synchronizer (``runs/release_1_0_rebuild.rst``).
``full_pass_4`` passed the same paths by 0.24 ps.

Cause
-----
The shared constraints set ``set_false_path -hold`` between ``clk`` and ``hclk``. That is right in the
functional and BIST modes, where the two clocks are asynchronous, and the flow's constraints
inherited it. In ``shift`` both clocks come from one tester waveform, and sign-off holds every
crossing to hold at the common edge. No repair session of the flow (tree, global route, ECO) ever
saw a crossing's hold check, so those paths passed or failed by placement alone.

Fix
---
The two hold false paths now stand in the functional and BIST constraints only. The flow's
constraints keep the crossing's check. With periods of 1072 and 2500 ps and both first edges at
zero, the flow's hold check on a crossing is the same check that ``shift`` makes at its 10 ns
period. The scan-enable and test-mode multicycles are held to ``clk`` registers, since their hold
multiplier had pushed the check to the ``hclk`` registers 12 ns off. Every repair session reports
the worst crossing hold at each corner (``report_crossings``).

Timed with the new flow constraints on ``full_pass_4``'s final database and parasitics at FF, the
crossing endpoints read exactly what sign-off read in ``shift``::

    clk->hclk 0.24 u_ahb.u_status_sync.stage1_q[0]$_DFF_P_/D
    clk->hclk 0.43 u_ahb.u_status_sync.stage1_q[2]$_DFF_P_/D
    clk->hclk 0.85 u_ahb.u_status_sync.stage1_q[9]$_DFF_P_/D
    hclk->clk 3.68 u_ahb.core_inject_macro[0]$_DFFE_PP_/D

``make check-hold-coverage`` times the final layout with the flow's constraints at SS and FF
(``flow/hold_endpoints.tcl``) and holds every endpoint that sign-off times for hold, in each mode, to
that table (``scripts/compare_hold.py``). It fails where sign-off times an endpoint that the table
lacks, or where the flow reads an endpoint more than 1 ps better than sign-off. On ``full_pass_4``
with sign-off's tables of that build:

=========== ========================= =========== ==================== ===================
Mode, FF    Sign-off hold endpoints   In table    Within 1 ps          Flow worse by >1 ps
=========== ========================= =========== ==================== ===================
shift       10,869                    10,869      10,868               1
func        10,847                    10,847      10,835               12
bist        9,527                     9,527       8,367                1,160
=========== ========================= =========== ==================== ===================

In ``bist`` the flow reads many endpoints worse because it leaves the collar select free, where
``bist`` holds it. ``make test-compare-hold`` shows the comparison failing on a missing endpoint, on
an endpoint read better by the flow, and on tables it cannot parse.

Path classes that a mode times and the flow's repair did not see
----------------------------------------------------------------
Each mode's exceptions and case analysis were read against the flow's constraints.

================================================ ============ ==========================================
Class                                            Mode         Now
================================================ ============ ==========================================
Crossings between ``clk`` and ``hclk``, the      shift        timed for hold in every repair session
lockup latch of chain 7 included
Registers behind a clock gate held open by       shift        timed in the flow, where ``test_mode`` is
``test_mode`` (OpenSTA passes no edge through                 free; present in the table above
such a gate, so the flow's own shift report
does not list them)
Threshold swaps of the patch stage on a           all          cells under the 10 ps hold margin at FF
crossing, judged at SS with the mode's own                     with the flow's constraints keep their
constraints                                                    flavour (``flow/hold_guard.tcl``)
Hold at the typical corner                        all          not repaired by the flow; sign-off times
                                                               it, and it is not compared
================================================ ============ ==========================================

Case analysis in the functional and BIST modes only removes paths that the flow times, and the
test controls are constant in every mode, so their own paths are timed by the flow alone.

Result
------
On ``full_pass_4``'s saved placement, the tree stage with the new constraints repaired the
crossings to the margin::

    tree, before repair fast: crossing hold clk->hclk -2.2 hclk->clk 10.7
    tree, after repair fast: crossing hold clk->hclk 10.4 hclk->clk 10.7

and global route, with no ``optimize_mirroring`` (``runs/repeat_test.rst``), kept them there::

    global route, before repair fast: crossing hold clk->hclk 20.0 hclk->clk -0.3
    global route, after repair fast: crossing hold clk->hclk 20.0 hclk->clk 10.2
    global route, after repair slow: setup wns 19.8 tns 0.0 hold wns 23.6 tns 0.0
    global route, after repair fast: setup wns 212.2 tns 0.0 hold wns 8.1 tns 0.0

The tree stage inserted 2,918 hold buffers (3,032 in ``full_pass_4``) and global route 578 (262).
The routed result rests on the next clean build.
