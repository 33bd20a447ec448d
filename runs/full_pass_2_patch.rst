The second full pass with the threshold-swap patch
==================================================

Run ``full_pass_2_patch`` takes run ``full_pass_2``'s ECO output (``build/flow_c``, flow of commit
``c0b62be``; its ``final.odb`` and ``final.spef`` renamed ``eco.odb`` and ``eco.spef``) through the stages
that follow the ECO in commit ``74eb20f``: ``make FLOW=build/flow_c -o build/flow_c/eco.odb final views``,
that is, the patch stage, extraction, GDS, the final reports one mode and corner a session, and the
views. Nothing was routed again. Every timing and power figure rests on the typical-only SRAM model and
is an estimate.

Patch stage (``flow/patch.tcl``, one session a mode at SS)
----------------------------------------------------------

=============== ============== ========================================= ===========================
Session         Setup before   Swaps                                     Setup after (fresh search)
=============== ============== ========================================= ===========================
``func`` at SS  -10.0 ps;      rounds of 24, 3 and 0 endpoints under     +7.1 ps; no slew miss
                2 slew misses  5 ps: 148 for setup, 1 for slew
                               (``_50365_``, INVx1 RVT to LVT); 87
                               LVT to SLVT and 62 RVT to LVT
``bist`` at SS  +7.1 ps        none                                      +7.1 ps
=============== ============== ========================================= ===========================

Final reports (``make final``, one mode and corner a session, parasitics read first)
-----------------------------------------------------------------------------------

======= ============================== ==============================
Mode    SS                             FF
======= ============================== ==============================
func    setup +7.1 ps, hold -1.4 ps    setup +241.7 ps, hold -2.4 ps
bist    setup +7.1 ps, hold +8.4 ps    setup +282.6 ps, hold +1.8 ps
shift   setup +616.0 ps, hold +9.8 ps  setup +804.1 ps, hold +2.4 ps
======= ============================== ==============================

Sign-off reads the same ``func`` figures. In ``shift`` it reads the ``func`` hold misses too (-2.4 ps at
FF, -1.4 ps at SS, on ``train_slot``), where the flow's one-corner session reads +2.4 and +9.8 ps; the
difference was not traced.

Whole sign-off run
------------------

``signoff run signoff/alaotra_btb.toml -j 6 -D flow=build/flow_c --record`` (signoff 1.6d), with the
pending list of ``full_pass_2``; it wrote ``runs/signoff.csv``. Passed: ``lock``, ``size``, ``structure``, ``placement``, ``design``,
``crossings``, ``equiv``, ``grid``, ``lvs``, ``power``, ``parasitics``, ``corners``, ``macros``, ``coverage``,
``routing``, ``ir`` (VDD 1.39%), ``bench``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``gatesim``
(every bench run on both netlists, BIST on all sixteen macros included), ``rtl``, ``mutants``, ``drc`` and
``goals``. ``electrical`` had no pin over a limit and failed only on the old pending row, which is gone
from ``signoff/pending``; ``slack`` stayed open on hold alone:

- ``hold/func/FF`` and ``hold/shift/FF``: -2.368 ps, ``train_slot`` to ``u_trainer.g_skid[1].entry_q[3]``,
  5 of 10,847 endpoints (10,869 in ``shift``), 6.1 ps in all.
- ``hold/func/SS`` and ``hold/shift/SS``: -1.404 ps, the same path, 2 endpoints.

Figures: ``setup_slack_ns`` +0.007095, ``hold_slack_ns`` -0.002368, ``synth_cells`` 49,352,
``cell_area_um2`` 7,232.5, ``power_mw`` 104.64 (an estimate on the typical-only SRAM model).

The project's own checks on this database
-----------------------------------------

``make check-clocks`` (nine mode and corner sessions): pass, with the figures of ``full_pass_2`` (``clk``
skew 67.3 ps at SS, port registers at most 12.6 ps from the mean, clock-path slew at most 36.7 ps);
``make scan-sim``: every chain shifts with no mismatch; ``check_floorplan.py``: pass, eight chains of 604
registers and one lockup latch; ``check_slvt.py``: 0.8% SLVT of 52,294 cells.

What stays open: the hold of ``train_slot`` into the trainer's two skid entries (5 endpoints, at most
2.4 ps). Threshold swaps cannot mend it (the input's only cell is already RVT); it needs a hold buffer
and a reroute, which the ECO with the corrected reading order provides (``runs/timing_order.rst``), and
which has not run on this database.
