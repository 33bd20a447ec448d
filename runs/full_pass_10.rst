Run full_pass_10
================

Run ``full_pass_10`` lays out commit ``9e12adf``. Sign-off passes in both speed bins, but the project's clock
check fails at SS, so the layout is not released (see What stays open). Against release 1.2 (``46bb990``) it
carries two changes to the design and two to the flow's last stages:

- A ``bist_start`` rise and an AHB FLUSH or BIST command never both start. In 1.2 a rise whose start was
  decided at the edge at which the core accepted a command was taken with it: a BIST write with inject got OKAY
  while only the pin's run started (no inject, ``BIST_FAIL`` 0), and a FLUSH write got OKAY and a BIST run
  followed the flush. Both start decisions looked at ``blank`` alone. Now a rise is ignored in the cycle after
  a command's acceptance, and a command is refused in the cycle that takes a rise (commit ``d708c30``).
  ``make sim-start`` sweeps the rise across the acceptance of both commands at both periods, 112 points a run,
  and fails on the RTL of 1.2 (commit ``ffa586e``).
- M8 is doubled over the whole upper arm. In 1.2 the extra pairs numbered ``int(half / 21.6)``, four, and
  stopped at y = 183.3 um, so the top macro row (OTA bank 0, 165.2 to 207.2 um) had the stock pitch over its
  upper part. The count now runs to the core's upper edge, five pairs (commit ``d708c30``). The floorplan check
  measures the widest gap between neighbouring straps of each rail across every upper-arm macro: 16.2 um on
  this grid against the doubled grid's 16.3 um bound, and 18.5 um on VDD and 21.6 um on VSS over the four OTA
  bank 0 macros on 1.2's grid (``make test-grid-check``, commit ``edf04b4``).
- The ECO gives each endpoint that the hold repair leaves under its margin hold buffers of its own (commit
  ``5ea1b98``), and the patch stage mends a hold miss at the fast corner by threshold swaps on the capture
  register and the last two buffers of its clock (commit ``9e12adf``). Both are described under The build.

The ports, the latency, the outline, the pin order, the macros, the margins, the port budgets and the timing
exceptions are those of 1.2.

The build
---------

Run ``full_pass_10`` is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone in an empty build folder, at
eight threads. It ran in three steps, each in the same folder, where a stage runs again only when the content
of its inputs changes:

1. At commit ``d708c30`` the flow ran from synthesis through the filled, extracted layout in 2 h 17 min
   (00:47 to 03:04). The ECO then left three port-input hold endpoints under its margin at FF, the worst
   ``train_target[43]`` to ``u_trainer.entry_fill[145]`` at -9.4 ps, which ``repair_timing -hold`` had also
   left at global route (-1.5 ps, RSZ-0064). With its debug output on, the repair walked back to the input
   buffer (rise +2.9 ps, fall -9.4 ps) and inserted nothing there; the cause in the tool was not traced. The
   run was stopped in the ECO's route.
2. Commit ``5ea1b98`` gives each endpoint still under the margin after the repair an HB1xp67 before its load
   pin, up to four, while its setup keeps 50 ps past the stage's aim. ``make`` at ``5ea1b98`` ran the ECO and
   every later stage; four buffers went in and the ECO's estimate read +1.4 ps at FF. The final reports then
   read -3.6 ps at FF in ``func`` and ``bist`` on ``train_target[39]`` to ``u_trainer.entry_fill[141]``, the
   other skid entry's copy of a bit whose first copy had taken two of the buffers, and sign-off's ``slack``
   failed on that endpoint alone (-3.639 ps in every mode at FF). That run was stopped during sign-off.
3. Commit ``9e12adf`` adds ``flow/patch_hold.tcl`` to the patch stage. ``make`` at ``9e12adf`` ran the patch
   stage and every later one: three swaps (``entry_fill[141]`` to SDFHx1 RVT, ``clkbuf_early_2`` and the delay
   buffer ahead of it to SLVT, five sinks) took the endpoint to +2.2 ps, and no wire moved.

No stage through the filled layout has different inputs at ``9e12adf`` than at ``d708c30``, so the databases
are those of a build from an empty folder, with the ECO and the later stages run at ``9e12adf``. The final
reports, views and checks then ran by hand on that folder, not as one ``make signoff``: ``signoff run`` of each
bin with ``--record``, ``signoff run signoff/alaotra_btb.toml --release`` with its own ``--out``, and the project
checks below.

Stages at SS at 937 ps in ``func`` (flow's reports):

============================================ ============================================
Stage                                        Setup WNS; hold WNS at SS and FF
============================================ ============================================
placement (ideal clocks)                     -0.5 ps
tree, after repair                           -6.2 ps; +6.1, +5.0 ps
global route, before repair                  -23.2 ps; +6.9, -2.0 ps
global route, after repair (estimate)        +19.2 ps; +7.5, -1.5 ps
filled layout, extracted (ECO, before)       +1.2 ps; -6.0, -9.4 ps
ECO, after repair (estimate)                 +15.1 ps; +11.9, +1.4 ps
after the ECO's route (extracted)            +13.2 ps; +4.3, -3.6 ps
patch (three hold swaps, extracted)          +13.2 ps; +2.2 ps at FF (sign-off)
============================================ ============================================

Global route had no overflow (38.1% of the routing resources used).

Results
-------

=================================================== ============================================================
Run (commit ``9e12adf``, build ``full_pass_10``)     Verdict
=================================================== ============================================================
release run, ``signoff/alaotra_btb.toml``            SIGNOFF PASS at 937 ps: 28 passed; not applicable: lock,
                                                     frozen, antenna, rebuilt, levels, faults
performance bin with ``--record``                    SIGNOFF PASS at 937 ps: 27 passed; not applicable: lock, frozen,
                                                     antenna, rebuilt, levels, faults, record
efficiency bin with ``--record``                     SIGNOFF PASS at 1,072 ps: 27 passed (setup +148.2 ps at SS,
                                                     105.6 mW, drop 1.49% on VSS); not applicable as above
=================================================== ============================================================

Sign-off figures at 937 ps (release run; every figure that touches a macro is an estimate):

=========================================== ============================ ============================
Figure                                      1.2 (``full_pass_9``)        ``full_pass_10``
=========================================== ============================ ============================
Setup WNS at SS, TT, FF (``func``)          +14.1, +114.3, +158.6 ps     +13.2, +112.4, +163.3 ps
Hold WNS at SS, TT, FF (every mode)         +10.3, +8.8, +3.4 ps         +12.6, +6.7, +2.2 ps
``clock_skew_ns`` at SS                     45.2 ps                      56.9 ps (planned 50)
``port_skew_ns``                            19.8 ps                      29.1 ps (limit 46.85)
Mean ``clk`` arrival at SS                  343.2 ps                     342.3 ps
Cells after synthesis, in the layout        51,958, 56,234               51,998, 56,556
Cell area                                   7,744.7 um2                  7,814.0 um2
SLVT share (``check_slvt.py``)              2.8%                         3.9%
Power at TT, 937 ps                         113.4 mW                     113.5 mW, 97.2 mW in the macros
Static drop VDD / VSS at 937 ps             1.56 / 1.59%                 1.57 / 1.60% (limit 2%)
Mutants, locked bench (release run)         26 of 30, 19 of 20           26 of 30, 19 of 20
Line and branch coverage                    99.7%, 99.4%                 99.7%, 99.4%
=========================================== ============================ ============================

The fifth M8 pair did not move the worst drop, so the worst point is not under the top macro row's upper part;
where it lies was not read.

Project checks on the final database:

- ``check-floorplan``: pass, every upper-arm macro with a widest M8 gap of 16.2 um on each rail; eight chains,
  one of 605 registers and seven of 604.
- ``check_slvt.py``: pass, 3.9% SLVT of 56,556 cells.
- ``hold_buffers.py``: 643 hold buffers, 344 on scan links, 283 on port inputs, 16 on register paths.
- ``make check-clocks``: **fails** at SS in ``func``, ``bist`` and ``shift``. Clock-path slew 62.2 ps at
  ``clkbuf_early_14/A``, ``_15/A``, ``_17/A``, ``_18/A`` and at the delay buffer
  ``clkdly0_clkbuf_5_22__f_u_trainer.g_skid[0].u_gate.gated_clk26140/Y`` that drives them, and 60.2 ps at
  four more early-leaf buffer inputs, against 60 ps. TT and FF pass (45.1 and 43.7 ps). Register skew 56.9,
  39.1 and 32.5 ps at SS, TT and FF.
- ``make scan-sim``: pass. ``make sim-icarus``: pass, and its bad case fails. ``make check-arcs``: pass.
  ``make check-pin-order``: 521 pins, 0 differences.
- ``make check-views``: pass. ``make check-handoff-timing``, ``make check-hold-coverage`` and
  ``make port-hold-buffers`` had not finished or were not run when these records were written.

What stays open
---------------

- The clock-path slew at SS (62.2 ps against 60) and the register skew (56.9 ps against the planned 50), so the
  layout is not released. The early leaves for port registers and the delay cells that the tree stage puts
  ahead of them were not reworked.
- Commit ``9e12adf`` has not been built from an empty folder in one run; see The build.
- Hold at FF is +2.2 ps, on the endpoint that the patch stage mended.
- Mutants caught by the locked bench alone stay at 26 of 30 and 19 of 20, under release 1.1's figures.
