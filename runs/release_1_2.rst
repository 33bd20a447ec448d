Release 1.2
===========

Release 1.2 is commit ``46bb990``. It signs one final layout off in both speed bins: the performance bin at
937 ps (1,066.7 MHz, 1:1 with LPDDR5X-8533) and the efficiency bin at 1,072 ps (933 MHz, the requirements'
figure). Against release 1.1.1 (``f4a4b8e``) it carries the work recorded in
``runs/performance_bin_measure.rst`` and ``runs/performance_bin_attempts.rst``: shorter logic in the trainer's
push decision, the update buffer's forward match, the L2 compare, the index and the arbiter, with the ports,
the four-cycle latency, the push cycle and the forwarding rules unchanged; the region table's correction
selecting last in the trainer; hold repair that keeps each stage's setup aim; port-capture registers on early
leaves; the SRAM feeds on tree buffers of their own; late registers of gated branches on leaves of their own;
every mode's constraints reading the core period from ``CORE_PERIOD_PS``; and a sign-off configuration per
bin. The outline, the pin order, the sixteen macros, the grid's layers, the margins and the port budgets in
picoseconds are those of 1.1.1, and no timing exception was added.

The build
---------

Run ``full_pass_9`` is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone in an empty build folder, at
eight threads, with an empty home folder and only ``PATH`` and ``TERM`` in the environment. It ran in two
steps:

1. At commit ``beb5e9f`` the flow ran from synthesis to the GDS and the views in 3 h 0 min (10:05 to 13:05),
   with only short timing runs of the project beside it from the ECO on. The performance bin's sign-off then
   failed ``power`` and ``ir`` only: the bench's workload run, which gives the activity, ran ``clk`` at its
   default 1.072 ns while the bin signs off at 0.937 ns, so power and drop were not judged at the bin's clock.
   That run was stopped during the efficiency bin's sign-off.
2. Commit ``46bb990`` passes ``+period_ns=0.937`` to the workload run in the performance bin's configuration
   (``signoff/alaotra_btb.toml``), and changes nothing else. ``make signoff SIGNOFF_ARGS=--record`` at
   ``46bb990`` in the same build folder rebuilt no stage, since no stage's inputs differ by content, and ran
   both bins' sign-off and every project check.

So the databases of 1.2 are those of a clean build, but not of a clean build at ``46bb990`` itself: a build
from an empty folder at the release commit has not run. Then ``signoff run signoff/alaotra_btb.toml
--release`` ran on the same build at ``46bb990``.

=================================================== ============================================================
Run (commit ``46bb990``, build ``full_pass_9``)      Verdict
=================================================== ============================================================
``make signoff SIGNOFF_ARGS=--record``, performance  SIGNOFF PASS at 937 ps: 27 passed; not applicable: lock,
bin (``signoff/alaotra_btb.toml``)                   frozen, antenna, rebuilt, levels, faults, record
``make signoff SIGNOFF_ARGS=--record``, efficiency   SIGNOFF PASS at 1,072 ps: 27 passed; not applicable: lock,
bin (``signoff/alaotra_btb_efficiency.toml``)        frozen, antenna, rebuilt, levels, faults, record
project checks of ``make signoff``                   every one passed (below); ``make signoff`` exited 0 after
                                                     56 min 45 s at ``46bb990``
``signoff run signoff/alaotra_btb.toml --release``   SIGNOFF PASS at 937 ps: 28 passed; not applicable: lock,
                                                     frozen, antenna, rebuilt, levels, faults; 21 min at six
                                                     threads, beside the efficiency bin's sign-off
=================================================== ============================================================

The project's checks in the same run: floorplan and chains, SLVT (2.8%), ``make check-clocks`` in nine mode and
corner pairs (latches included), the scan shift on the final netlist (eight chains, 705 bits each, no mismatch),
the four-state check and its bad case, the corner arcs, the views, the pin order (521 pins, 0 differences),
hold coverage against both bins' sign-off tables at SS and FF, and ``make check-handoff-timing`` (20 port
groups in each of 18 bin, mode and corner pairs, worst difference 0.00 ps).

``lock`` is not applicable in a clone without the locked limits beside it. In the working checkout, where they
are present, ``signoff run signoff/alaotra_btb.toml --only lock`` passed (3 of 3) at ``46bb990``.

The record of each bin names its period: ``period_ns`` 0.937 and ``max_delays_ns`` 0.937 for
``alaotra_btb``, 1.072 and 1.072 for ``alaotra_btb_efficiency`` (``runs/signoff.csv``).

Detailed routing started from a global route that read +18.6 ps at SS at 937 ps on the flow's estimate, 1.4 ps
under the +20 ps bar, for the reason given in ``runs/performance_bin_attempts.rst`` (Attempt 3): the estimate
scatters by about 13 ps on single paths against the extraction, and the ECO repairs setup on the extracted
parasitics. The build's own stages, at SS at 937 ps in ``func``:

============================================ ============================================
Stage (flow's reports)                       Setup WNS, TNS; hold WNS at SS and FF
============================================ ============================================
global route, before repair                  -45.2 ps, -2,236 ps; +9.8, -3.9 ps
global route, after repair (estimate)        +18.6 ps, 0; +12.8, +5.1 ps
filled layout, extracted (ECO, before)       +4.9 ps, 0; +9.3, +0.9 ps
ECO, after repair                            +15.7 ps, 0; +9.3, +3.7 ps
final, after the ECO's route (extracted)     +14.1 ps, 0; +10.3, +3.4 ps
patch (threshold swaps)                      0 swaps in ``func`` and ``bist``
============================================ ============================================

The ECO repaired 38 endpoints under its 15 ps aim and put one hold buffer in, on no path under that aim.

Slack per mode and corner
-------------------------

Sign-off's ``slack`` check, every path that touches a macro an estimate. Setup and hold are the worst of the
register and port checks of each mode and corner.

============= ================= ================= ================= =================
Mode, corner  1.1.1 at 1,072 ps 1.1.1 at 937 ps   1.2 at 1,072 ps   1.2 at 937 ps
              setup, hold       setup             setup, hold       setup, hold
============= ================= ================= ================= =================
func, SS      +15.2, +9.5       -119.8            +149.1, +10.3     +14.1, +10.3
func, TT      +170.3, +5.9      not timed         +249.3, +8.8      +114.3, +8.8
func, FF      +238.1, +2.8      not timed         +293.6, +3.4      +158.6, +3.4
bist, SS      +15.2, +9.5       -119.8            +149.1, +10.3     +14.1, +10.3
bist, TT      not recorded      not timed         +249.3, +8.8      +114.3, +8.8
bist, FF      not recorded      not timed         +293.6, +3.4      +158.6, +3.4
shift, SS     +616.1, +9.5      not timed         +611.5, +10.3     +476.5, +10.3
shift, TT     not recorded      not timed         +730.9, +8.8      +595.9, +8.8
shift, FF     not recorded      not timed         +798.9, +3.4      +663.9, +3.4
============= ================= ================= ================= =================

The 937 ps column of 1.1.1 is the timing of its routed layout at that period (``runs/performance_bin_measure.rst``:
2,495 failing endpoints in ``func``, 2,330 in ``bist``). The worst setup path of 1.2 at 937 ps runs from
``u_trainer.btb_probe_tag[10]`` to ``u_cmp_odd.fields[25]`` (the L2 compare). The worst hold at FF, +3.4 ps,
is ``u_trainer.g_work[1].job_q[34]`` to ``u_trainer.btb_probe_target[29]``.

Failing endpoints by class, before and after
--------------------------------------------

Before: release 1.1.1's layout at 937 ps, as ``runs/performance_bin_measure.rst`` gives it (``func`` at SS,
extracted; 2,495 endpoints, worst of each class).

=========================================================== ======== ========= ==========
Class                                                       Stage    Endpoints Worst (ps)
=========================================================== ======== ========= ==========
fetch-address input stage                                   L0       14        -96.8
training input stage                                        T0       2         -55.3
trainer to update buffer                                    T3 push  1311      -119.8
update-buffer forward match                                 L1       922       -118.6
macro address fanout and BIST muxes                         L1       24        -89.5
tag carry and folds                                         L1       7         -64.7
bank read with compare, select and forward                  L2       128       -102.3
scan and status outputs                                     out      1         -2.1
flush and initialisation into the trainer and update buffer T1 probe 88        -91.4
=========================================================== ======== ========= ==========

After: 1.2's final layout at 937 ps has no failing endpoint. The endpoints under +25 ps, by the same script
(``scripts/setup_paths.tcl`` at SS with ``CORE_PERIOD_PS=937`` and ``SLACK_MAX=25`` on the final database and
its extraction, then ``scripts/setup_classes.py``), are 162 in ``func`` and the same 162 in ``bist``:

========================================== ======= ========= ========== =============================== =============================================
Class                                      Stage   Endpoints Worst (ps) Depth / cell / wire / skew (ps) Worst path
========================================== ======= ========= ========== =============================== =============================================
fetch-address input stage                  L0      2         +20.8      5 / 223 / 81 / 0                fetch_addr[] to u_index.ota_index_q[]
trainer to update buffer                   T3 push 129       +14.7      24 / 660 / 92 / 50              u_trainer.l3_even_q to u_ub.g_entry[].word_q[]
update-buffer forward match                L1      15        +17.0      18 / 664 / 107 / 23             u_index.addr_q[] to u_forward.forward_data[]
bank read with compare, select and forward L2      16        +14.1      17 / 681 / 82 / 30              u_trainer.btb_probe_tag[] to u_cmp_odd.fields[]
========================================== ======= ========= ========== =============================== =============================================

The script's rules name clock arrival and logic depth as the cause on the worst paths of the push and the
compare: their capturing registers are clocked 50 and 30 ps before the launching ones, inside the register
skew that the tree leaves (45.2 ps at SS by sign-off's count).

Hold buffers
------------

``scripts/hold_buffers.py`` on the final database, and ``scripts/port_hold_buffers.tcl`` on the final database
with its extraction at SS at 937 ps in ``func`` (``IN``, ``SPEF`` and ``SDC`` set, as ``make
port-hold-buffers`` runs it on the tree and global route):

=========================================== ============================ ============================
Figure                                      1.1.1 (``full_pass_8``)      1.2 (``full_pass_9``)
=========================================== ============================ ============================
Hold buffers in the final layout            590                          589 (limit 1,000)
on scan links                               317                          312
on port inputs                              273                          277
on other paths                              0                            0
port-input buffers on fetch or training     not measured                 none; the worst setup through
paths under +20 ps at SS at 937 ps                                       any port-input buffer is +35.4 ps
=========================================== ============================ ============================

The port-input buffers remain: the budgets' minimum input delay of 0 at the mean clock arrival still meets
capture registers clocked later than the mean at FF, and the early leaves moved 44 port registers ahead
(``runs/performance_bin_attempts.rst``), not all of them. None of the 277 sits on a path that the performance
bin needs.

Clocks
------

``make check-clocks`` of ``full_pass_9`` (midway between early and late arrival, at 937 ps) and sign-off's
``clocks`` check:

=========================================== ============================ ============================
Figure                                      1.1.1 (``full_pass_8``)      1.2 (``full_pass_9``)
=========================================== ============================ ============================
Sign-off ``clock_skew_ns``, SS              33.7 ps                      45.2 ps (limit 50)
``clk`` register skew, SS / TT / FF         33.7 / 28.2 / 27.9 ps        45.2 / 35.3 / 32.1 ps
Lockup latch from the register mean, SS     +10.0 ps                     +9.6 ps
Mean insertion, SS / TT / FF                312.3 / 234.9 / 191.8 ps     343.2 / 258.7 / 211.7 ps
Port registers from the mean, SS / TT / FF  14.3 / 11.9 / 11.7 ps        19.8 / 14.4 / 11.5 ps
                                                                         (limit 46.85 ps)
Worst clock-path slew, SS / TT / FF         54.1 / 47.0 / 45.6 ps        50.1 / 45.7 / 45.6 ps (limit
                                                                         60 ps), ``clkbuf_feed_11/A``
                                                                         at SS and FF
=========================================== ============================ ============================

Area, power and drop
--------------------

=========================================== ============================ ============================
Figure                                      1.1.1 (``full_pass_8``)      1.2 (``full_pass_9``)
=========================================== ============================ ============================
Cells after synthesis (sign-off's count)    52,229                       51,958
Cells in the final layout                   54,510                       56,234
Cell area                                   7,429.4 um2                  7,744.7 um2
SLVT cells                                  332, 0.6%                    1,551, 2.8%
Power at TT, 1,072 ps (estimate)            104.6 mW                     105.5 mW, 91.3 mW of it in
                                                                         the macros
Power at TT, 937 ps (estimate)              not run                      113.4 mW, 97.2 mW of it in
                                                                         the macros
Leakage at TT (estimate)                    not recorded                 2.16 mW
Static drop, VDD / VSS (estimate)           1.39 / 1.55% at 1,072 ps     1.56 / 1.59% at 937 ps,
                                                                         1.41 / 1.49% at 1,072 ps
                                                                         (limit 2%)
Wire                                        783,148 um                   790,802 um
=========================================== ============================ ============================

Power and drop rest on the SRAM model's typical corner and the 3 mW a macro of the specification, so they are
estimates. The performance bin's power comes from the bench's workload at 937 ps (``+period_ns=0.937``, which
the bench applies as 0.938 ns, inside the sign-off's 1%); that run holds ``rst_n`` low for the bench's 12
cycles, one fewer than the bin's minimum, which the simulation does not depend on
(``doc/design_review.rst`` row 12).

Bench, mutants and coverage
---------------------------

The locked bench passes unchanged in both bins (``bench``, 12 runs). The throughput and latency figures are
those of 1.1.1: 1.75 lookups, 1.0 indirect prediction and 0.25 trainings a cycle, 4 cycles from fetch to
prediction, 5,389 BIST cycles.

=========================================== ============================ ============================
Figure                                      1.1 and 1.1.1                1.2
=========================================== ============================ ============================
Mutants caught, sign-off draw (release run) 29 of 30, 20 of 20           26 of 30, 19 of 20 (limits 85%
                                                                         and 70%)
The same with the update-path bench         not run                      29 of 30, 20 of 20
(``make signoff``)
Line and branch coverage                    99.6%, 99.3%                 99.7%, 99.4%
=========================================== ============================ ============================

The release run's survivors are ``u_region.written_q`` stuck at 0, bit 2 of the update buffer's
``btb_here_way`` stuck at 0, ``u_trainer.kept_aged_word_q[56]`` stuck at 1 and entry 15's inverted set bit
(no input reaches it, see the README's verification notes); one control mutant survives. The locked bench
alone therefore stays under 1.1's 29 of 30 and 20 of 20, which this release was to keep.

What stays open
---------------

- The release commit ``46bb990`` has not been built from an empty folder: its flow stages are those of the
  clean build at ``beb5e9f``, which differs only in the performance bin's sign-off configuration.
- Mutants caught by the locked bench alone: 26 of 30 and 19 of 20, under 1.1's 29 of 30 and 20 of 20. The
  update-path bench catches the rest but does not count at a release.
- 277 hold buffers sit on port inputs and 312 on scan links; none is on a fetch or training path under
  +20 ps at 937 ps.
- Hold at FF is +3.4 ps by design of the lower repair margins; the flow neither repairs nor compares hold at
  TT (sign-off reads +8.8 ps).
- The register skew at SS is 45.2 ps by sign-off's count, against 33.7 ps in 1.1.1, and the worst setup paths
  of the push and the L2 compare pay 30 to 50 ps of it.
- Detailed routing started from a global route at +18.6 ps, under the +20 ps bar; the result is recorded above.
- The build ran once, at eight threads. Its stages were not compared with another build of the same commit,
  although the global route's figures repeat those of run ``perf_attempt3c``.
