Release 1.3
===========

Release 1.3 is run ``full_pass_12``, the layout of commit ``12c7af3``. It signs one final layout off in both
speed bins, the performance bin at 937 ps and the efficiency bin at 1,072 ps, and every project check of ``make
signoff`` passes on it. Against release 1.2 (``46bb990``) it carries:

- A ``bist_start`` rise and an AHB FLUSH or BIST command never both start (commit ``d708c30``). In 1.2 a rise
  decided at the edge at which the core accepted a command was taken with it: a BIST write with inject got OKAY
  while only the pin's run started, and a FLUSH write got OKAY and a BIST run followed the flush. Now a rise is
  ignored in the cycle after a command's acceptance, and a command gets ERROR in the cycle that takes a rise.
  ``make sim-start`` sweeps the rise across the acceptance of both commands at both periods and fails on the
  RTL of 1.2 (commit ``ffa586e``).
- M8 doubled over the whole upper arm: five extra pairs, where 1.2 had four, which stopped at y = 183.3 um
  (commit ``d708c30``). ``make check-floorplan`` measures the widest gap between straps of each rail across each
  upper-arm macro (16.2 um here, bound 16.3 um; 18.5 and 21.6 um on 1.2's grid, ``make test-grid-check``).
- The ECO gives endpoints that the hold repair leaves hold buffers of their own (commit ``5ea1b98``).
- The patch stage, after the ECO's route, makes threshold swaps only, so no wire moves: first for a hold miss at
  FF (commit ``9e12adf``), then for the clock tree's slew and skew at SS (``flow/patch_clock.tcl``, commits
  ``8fe8dfe`` and ``41632ca``), then for setup, where a fetch or training path that carries a hold buffer now
  keeps 25 ps (commit ``12c7af3``). See The clock patch and The port paths.

The ports, the latency, the outline, the pin order, the macros, the margins, the port budgets and the timing
exceptions are those of 1.2.

The build
---------

The layout was built in one build folder at eight threads, a stage running again only when the content of its
inputs changes:

1. At commit ``d708c30`` the flow ran from an empty folder through the filled, extracted layout (run
   ``full_pass_10``, ``runs/full_pass_10.rst``); the ECO ran at ``5ea1b98``, the patch stage at ``9e12adf``.
   That layout missed the clock-path slew target at SS.
2. Run ``full_pass_11``: ``make signoff SIGNOFF_ARGS=--record`` at ``41632ca`` (07:56 to 10:13 on 2026-12-27)
   ran the patch stage with the clock patch and every later stage. No stage through the ECO has other inputs
   at ``41632ca`` than at ``5ea1b98``, so ``make`` rebuilt none of them. The patch stage took 7 minutes, the
   final reports, GDS and views about 37, and the two bins' sign-off about 28 minutes each, one after the
   other.
   Both bins passed, ``signoff run --release`` passed (28 passed), and every check of ``make signoff`` passed.
   ``scripts/port_hold_buffers.tcl`` on its final layout, run by hand since ``make signoff`` did not yet run
   it, then found ``hold26997`` on ``fetch_history[9]`` with +17.7 ps of setup, under the +20 ps of the hold
   buffer target (17.4 ps on ``full_pass_10``'s layout), so ``full_pass_11`` is not a release.
3. Run ``full_pass_12``: ``make signoff SIGNOFF_ARGS=--record`` at ``12c7af3`` (from 10:14) in the same
   folder reran the patch stage and every later one. The patch stage took 8 minutes (10:14 to 10:22), the
   final reports, GDS and views about 40 (to 11:04, with a CI run and then the release run beside them), the
   performance bin's sign-off 28 (to 11:32) and the efficiency bin's 27 (to 11:59); the project checks
   followed, and ``make signoff`` exited 0 at 12:34.
4. ``signoff run signoff/alaotra_btb.toml --release`` ran on the same build at ``12c7af3`` with its own
   ``--out``, at four threads, from 10:45, once the final database and GDS were written, and
   ``scripts/port_hold_buffers.tcl`` ran by hand on the build's databases (see Project checks).

A build from an empty folder at ``12c7af3`` has not run: the databases through the ECO are those of
``full_pass_10``'s build from an empty folder at ``d708c30``, with the ECO at ``5ea1b98``. The run is one build
at eight threads.

=================================================== ============================================================
Run (commit ``12c7af3``, build ``full_pass_12``)     Verdict
=================================================== ============================================================
``make signoff SIGNOFF_ARGS=--record``, performance  SIGNOFF PASS at 937 ps: 27 passed; not applicable: lock,
bin (``signoff/alaotra_btb.toml``)                   frozen, antenna, rebuilt, levels, faults, record
``make signoff SIGNOFF_ARGS=--record``, efficiency   SIGNOFF PASS at 1,072 ps: 27 passed; not applicable: lock,
bin (``signoff/alaotra_btb_efficiency.toml``)        frozen, antenna, rebuilt, levels, faults, record
project checks of ``make signoff``                   every one passed (below); ``make signoff`` exited 0
``signoff run signoff/alaotra_btb.toml --release``   SIGNOFF PASS at 937 ps: 28 passed; not applicable: lock,
                                                     frozen, antenna, rebuilt, levels, faults
``scripts/port_hold_buffers.tcl``, final layout      pass: the worst setup through a port-input hold buffer
                                                     +25.9 ps (``train_pc[10]``), by hand at ``12c7af3``
=================================================== ============================================================

``lock`` is not applicable in a clone without the locked limits beside it. In the working checkout, where they
are present, ``signoff run signoff/alaotra_btb.toml --only lock`` passed (3 of 3).

The clock patch
---------------

On ``full_pass_10`` the project's clock check failed at SS: the delay buffer
``clkdly0_clkbuf_5_22__f_u_trainer.g_skid[0].u_gate.gated_clk26140`` (BUFx2, LVT) drives four early-leaf buffers
(BUFx12f) and gave them 62.2 ps of slew, and a second such buffer gave 60.2 ps, against 60 ps. The register
skew at SS was 56.9 ps: the earliest registers were those of ``clkbuf_early_2`` (313.2 ps), which the hold
swaps at FF had moved 4 ps earlier, and the latest was ``u_trainer.g_skid[1].entry_q[133]`` (370.1 ps), left
alone on its old leaf behind two delay buffers when its neighbours moved to early leaves, 6.5 ps after the next
register.

``flow/patch_clock.tcl`` times the ECO's database in ``func`` at SS. It moves the driver of every clock net with
a pin over 57 ps one threshold step faster, and then, while the registers of ``clk`` spread over 47 ps, a buffer
on the latest register's clock path, nearest the register first; a skew swap stays only if that register comes
earlier, the spread does not grow, the earliest register does not move, no register below the buffer is among
the cells guarded for hold at FF and each keeps 20 ps of setup. In ``full_pass_11`` and ``full_pass_12`` alike
it made four swaps for slew (the four delay buffers at 59.6 to 62.2 ps) and twelve for skew (``entry_q[133]``'s
leaf and delay buffers, six update-buffer leaves, two other leaves and one wire buffer, 2.5 to 6.9 ps each),
all to SLVT. The setup swaps
after it found nothing under their 5 ps margin.

The port paths
--------------

A hold buffer on a fetch or training input may sit only on a path with at least +20 ps of setup at 937 ps
(Alaotra-BTB Design Review, item 13). On ``full_pass_11`` one did not: ``fetch_history[9]`` to
``u_index.ota_index_q[0]`` through ``hold26997`` (HB4xp67, RVT) and the input buffer, two XOR gates and a third
that drives 17 fF to the register in the upper arm read +17.7 ps (+19.8 ps in a session of the slow corner
alone). The setup patch now takes every hold buffer whose output reads under 25 ps of setup, follows its worst
path and, where that path starts at a fetch or training input, moves the path's other cells one threshold step
faster under the stage's hold guards. On ``full_pass_12`` it took three such paths and made six swaps (two
input buffers to LVT, four XOR and XNOR gates to SLVT).

Results
-------

Stages at SS at 937 ps in ``func`` (flow's reports): global route +19.2 ps; after the ECO's route +13.2 ps,
hold -3.6 ps at FF; after the patch +13.2 ps, hold +3.3 ps at FF and +14.1 ps at SS.

Sign-off figures (every figure that touches a macro is an estimate):

=========================================== ============================ ============================
Figure                                      1.2 (``full_pass_9``)        1.3 (``full_pass_12``)
=========================================== ============================ ============================
Setup WNS at SS, TT, FF (``func``), 937 ps  +14.1, +114.3, +158.6 ps     +13.2, +116.6, +162.0 ps
Setup WNS at SS (``func``), 1,072 ps        +149.1 ps                    +148.2 ps
Setup WNS at SS (``shift``), 937 ps         +476.5 ps                    +478.7 ps
Hold WNS at SS, TT, FF (every mode)         +10.3, +8.8, +3.4 ps         +12.6, +8.1, +3.3 ps
``clock_skew_ns`` at SS                     45.2 ps                      46.6 ps
``port_skew_ns``                            19.8 ps                      28.9 ps (limit 46.85)
Mean ``clk`` arrival at SS, TT, FF          343.2, 258.7, 211.7 ps       342.1, 257.7, 210.9 ps
Worst clock slew at SS, TT, FF              50.1, 45.7, 45.6 ps          53.3, 45.1, 43.7 ps
Cells after synthesis, in the layout        51,958, 56,234               51,998, 56,556
Cell area                                   7,744.7 um2                  7,814.0 um2
SLVT share (``check_slvt.py``)              2.8%                         3.9% (2,225 cells)
Hold buffers (``hold_buffers.py``)          589                          643: 344 scan, 283 port input,
                                                                         16 register
Power at TT, 937 ps / 1,072 ps              113.4 / 105.5 mW             113.5 / 105.6 mW
Static drop VDD / VSS at 937 ps             1.56 / 1.59%                 1.57 / 1.60% (limit 2%)
Static drop VDD / VSS at 1,072 ps           1.41 / 1.49%                 1.42 / 1.49%
Mutants, locked bench (release run)         26 of 30, 19 of 20           26 of 30, 19 of 20
Line and branch coverage                    99.7%, 99.4%                 99.7%, 99.4%
BIST run with its flush (bench)             5,389 cycles                 5,389 cycles
=========================================== ============================ ============================

The worst static drop does not lie under the upper arm, so the fifth M8 pair does not move it: on VDD it is at
(128.8, 95.3) um, at the clock buffer ``clkbuf_macro_6`` in the logic below the arm, and on VSS at the lower edge
of the macro ``g_array[1].g_bank[1].g_way[0]`` at (166.3, 25.6) um in the right arm (``scripts/drop_map.py`` on
the performance bin's ``ir`` tables).

Project checks
--------------

``make signoff`` ran each of these on the final database:

- ``check-floorplan``: pass; utilization 58.5% of the L; every upper-arm macro with a widest M8 gap of 16.2 um
  on each rail; eight chains, one of 605 registers and seven of 604, the lockup latch on chain 7.
- ``check_slvt.py``: pass, 3.9% SLVT of 56,556 cells (2,225).
- ``make check-clocks``: pass in all nine mode and corner pairs. At SS in ``func``: registers 313.2 to 359.8 ps,
  skew 46.6 ps, the lockup latch 8.5 ps after the register mean, port registers at most 28.9 ps from the mean
  (46.9 allowed), worst slew 53.3 ps at ``clkbuf_early_15/A`` over 8,548 pins.
- ``make scan-sim``: pass, eight chains of 705 bits with no mismatch and no unknown bit.
- ``make sim-icarus``: pass, and its bad case fails. ``make check-arcs``: pass.
- ``make check-views``: pass (31 view checks). ``make check-pin-order``: 521 pins, 0 differences.
- ``make check-hold-coverage``: pass, every hold endpoint of both bins' sign-off in each mode at SS and FF in
  the flow's table (12 comparisons).
- ``make check-handoff-timing``: 20 port groups in each of 18 bin, mode and corner pairs, worst difference
  0.00 ps.

``scripts/port_hold_buffers.tcl`` (``make port-hold-buffers``'s script), run by hand on each stage's database
of this build: in the final layout, on its extraction, 283 of the 643 hold buffers sit on port inputs and none
on a fetch or training path under +20 ps, the worst ``train_pc[10]`` at +25.9 ps; at global route, on its
estimate, none under +20 ps (worst +21.5 ps); at the tree stage, on the placement estimate and before the later
repairs, five (worst ``fetch_history[18]`` at -1.1 ps). The target binds the final layout, and ``make signoff``
checks that table from commit ``7d89f19`` on.

What stays open
---------------

- A build from an empty folder at the release commit has not run; see The build. The run is one build at eight
  threads.
- Hold at FF is +3.3 ps, by design of the repair margins; one port-input endpoint (``train_target[39]`` to
  ``u_trainer.entry_fill[141]``) is mended by threshold swaps after the route.
- The clock patch's swaps are threshold swaps on a routed tree. The tree stage still builds early leaves on
  delay buffers that can reach 62 ps of slew once routed; the tree was not rebuilt.
- Mutants caught by the locked bench alone stay at 26 of 30 and 19 of 20, under release 1.1's figures.
