Release 1.1
===========

Release 1.1 is commit ``b5b3d72``. Against release 1.0.1 (``8056be8``) it changes the clock tree, the scan
chains' order, the hold repair and the hand-off constraints; the RTL, the bench, the outline, the macros, the
pins, the power grid and the specification's margins (5% OCV, 35 and 8 ps of clock uncertainty, the SRAM's
doubled derate, port budgets against the mean clock arrival) are those of 1.0.1, and no timing exception was
added.

- The tree (``flow/cts.tcl``, ``flow/clock_balance.tcl``): the upper arm's registers hang on a root of their
  own, fed from the register tree's root; a balancing delay acts on a buffer's own registers only; registers
  still late after the balancing move to the nearest balanced leaf of their branch; every buffer that the wire
  repair or the tree builder puts on a clock net is ``BUFx12f_ASAP7_75t_L`` (``runs/skew_leaves.rst``,
  ``runs/tree_trials.rst``).
- The scan chains (``flow/restitch.tcl``) are reordered on the built tree, leaf by leaf, keeping each chain's
  registers, its first net and its last register (``runs/tree_trials.rst``).
- Hold repair aims 5 ps past the 8 ps hold uncertainty after the tree and at global route (10 ps before) and
  2 ps in the ECO (5 ps before), and may use the kit's hold buffers ``HB1xp67`` to ``HB4xp67`` in LVT and RVT
  (``runs/hold_margin.rst``).
- The hand-off constraints are one SDC per mode and corner, each written in a session of its corner, with
  ``make check-handoff-timing`` (``doc/integration.rst``).
- ``make check-clocks`` reads the slew at every pin of the tree (``runs/clock_slew_tree.rst``).

The build
---------

Run ``full_pass_7`` is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``b5b3d72`` in an empty
build folder, at eight threads, on this machine: 3 h 0 min from synthesis to the end of the
project's checks, the detailed route 68 min at a peak of 24.7 GB, the ECO's route 39 min at a peak of 25.3 GB. Then
``signoff run signoff/alaotra_btb.toml --release`` ran on the same build.

=================================================== ============================================================
Run                                                 Verdict
=================================================== ============================================================
``make signoff SIGNOFF_ARGS=--record``              SIGNOFF PASS: 27 passed; not applicable: lock, frozen,
                                                    antenna, rebuilt, levels, faults, record; every project
                                                    check passed
``signoff run signoff/alaotra_btb.toml --release``  SIGNOFF PASS: 28 passed; not applicable: lock, frozen,
                                                    antenna, rebuilt, levels, faults; 21 min
=================================================== ============================================================

``lock`` is not applicable in a clone without the locked limits beside it. In the working checkout, where they
are present, ``signoff run signoff/alaotra_btb.toml --only lock`` passed (3 of 3) at ``cac7524``, whose limits and
configuration are those of ``b5b3d72``.

Each saved database of ``full_pass_7`` was compared by content with run ``tree_flow``, the trial that had taken
the same flow from ``full_pass_5``'s placement (``scripts/db_content.py``): the placement equals
``full_pass_5``'s, and the tree, global route and detailed route equal ``tree_flow``'s. So do the ECO's
database (11 cells added, 103 nets rerouted, two kept nets cleared, the route clean in one session) and the
final one, after a threshold-swap stage that swapped nothing. The sign-off figures that ``tree_flow``'s partial
sign-off had read (slack, clocks, electrical) and its power run are equal to this build's.

1.0, 1.0.1 and 1.1 side by side
-------------------------------

Release 1.0 is run ``full_pass_4`` (``runs/full_pass_4.rst``, ``runs/release_1_0.rst``); its database is no
longer on this machine, so its column holds only what was recorded then, and figures that were not recorded
are marked so. Release 1.0.1 is run ``full_pass_5`` (``runs/full_pass_5.rst``), measured on its database.
Slack is sign-off's (``signoff run``), clock figures are ``make check-clocks`` in ``func`` (midway between early
and late arrival), hold buffers are ``make hold-buffers``, and every timing and power figure rests on the
SRAM's typical-only model and is an estimate.

Clocks
~~~~~~

=================================== ========================== ========================== ==========================
Figure                              1.0 (``full_pass_4``)      1.0.1 (``full_pass_5``)    1.1 (``full_pass_7``)
=================================== ========================== ========================== ==========================
``clk`` register skew, SS           106.4 ps                   91.3 ps                    33.7 ps
``clk`` register skew, TT           86.7 ps                    77.0 ps                    28.2 ps
``clk`` register skew, FF           79.6 ps                    69.0 ps                    27.9 ps
Mean insertion, SS                  353.7 ps                   356.1 ps                   312.3 ps
Mean insertion, TT                  264.4 ps                   266.6 ps                   234.9 ps
Mean insertion, FF                  214.4 ps                   216.6 ps                   191.8 ps
Register insertion, SS              333.4 to 439.7 ps          336.0 to 427.3 ps          296.8 to 330.5 ps
SRAM clock pins, SS                 352.2 to 408.0 ps          373.9 to 428.8 ps          323.7 to 342.5 ps
Port registers from the mean, SS    20.3 ps                    20.2 ps                    14.3 ps
Skew in ``bist`` and ``shift``, SS  not recorded               90.3, 83.5 ps              33.7, 33.7 ps
Worst slew, every pin of the tree   not read (clock pins:      132.7 ps, 27 pins over     54.1 ps, none over 60 ps
                                    43.5 ps)                   60 ps
Sign-off ``clock_skew_ns``          not recorded               91.3 ps                    51.7 ps
=================================== ========================== ========================== ==========================

Sign-off's ``clock_skew_ns`` counts every sink of ``clk``, the scan chains' lockup latch among them, at the edge
that opens it. In 1.1 the latch opens at 348.4 ps at SS, 17.9 ps, after the registers' latest arrival (below).

Slack
~~~~~

=============== ============================== ============================== ==============================
Mode, corner    1.0 setup, hold                1.0.1 setup, hold              1.1 setup, hold
=============== ============================== ============================== ==============================
func, SS        +14.9, +13.3 ps                +10.2, +15.2 ps                +15.2, +9.4 ps
func, TT        not recorded                   +163.5, +12.8 ps               +170.3, +5.8 ps
func, FF        not recorded, +6.2 ps          +227.6, +5.6 ps                +236.9, +2.8 ps
bist, SS        +14.9, +13.3 ps                +10.2, +18.1 ps                +15.2, +9.4 ps
bist, TT        not recorded                   +191.1, +12.8 ps               +203.2, +5.8 ps
bist, FF        not recorded, +6.2 ps          +265.9, +5.6 ps                +259.7, +2.8 ps
shift, SS       not recorded                   +575.1, +15.2 ps               +618.9, +9.4 ps
shift, TT       not recorded                   +713.0, +12.8 ps               +742.5, +5.8 ps
shift, FF       not recorded, +0.24 ps         +786.4, +5.6 ps                +810.4, +2.8 ps
=============== ============================== ============================== ==============================

1.0's hold at SS is the flow's final report of ``full_pass_4`` (one corner a session), the rest of its column
sign-off's as recorded in ``runs/full_pass_4.rst``. In 1.1 the worst setup path at SS is
``u_trainer.l3_ota_q`` to ``u_ub.g_entry[9].word_q[26]`` (the update buffer's write select, as in 1.0), and
the worst hold path at FF in every mode is a scan link inside the update buffer
(``u_ub.g_entry[15].word_q[41]`` to ``u_ub.g_entry[2].word_q[41]/SI``). Hold is thinner than in 1.0.1 at every
corner, as the lower repair margins intend (``runs/hold_margin.rst``).

Cells, area, power and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ========================== ========================== ==========================
Figure                              1.0 (``full_pass_4``)      1.0.1 (``full_pass_5``)    1.1 (``full_pass_7``)
=================================== ========================== ========================== ==========================
Cells in the final layout           57,855                     58,011                     54,510
Cells from synthesis                52,229                     52,229                     52,229
Cell area                           7,657.6 um2                7,666.2 um2                7,429.4 um2
Power at TT (estimate)              105.1 mW                   105.0 mW                   104.6 mW
Of which the clock network          not recorded               6.20 mW                    5.95 mW
SLVT cells                          0.9% of 57,855             437, 0.8% of 58,011        332, 0.6% of 54,510
Hold buffers in the final layout    3,472, by class not        3,583                      590, all ``HB4xp67_ASAP7_75t_R``
                                    counted
Scan links (Q to SI)                                           2,463                      317
Port inputs                                                    883                        273
Register to register                                           217                        0
SRAM                                                           19                         0
Crossings timed in ``shift``                                   1                          0
Hold buffers inserted: tree, global 3,032, 262, 6              2,918, 578, 3              565, 25, 0
route, ECO
Wire length                         not recorded               791,056 um                 783,141 um
Static IR drop, VDD and VSS         1.39%, 1.53%               1.39%, 1.55%               1.39%, 1.55%
=================================== ========================== ========================== ==========================

The targets of this release
---------------------------

Each target of the release as the job states it, against ``full_pass_7``:

========================================== ================================== ==========================================
Target                                     1.1                                Met
========================================== ================================== ==========================================
``clk`` register skew at most 50 ps at SS  33.7 ps in ``func``, ``bist`` and  yes, for the 4,759 registers. Counting the
in every mode                              ``shift``                          lockup latch at its opening edge, as
                                                                              sign-off's ``clock_skew_ns`` does, 51.7 ps
                                                                              (below)
Port registers within 53.6 ps of the mean  14.3 ps at SS, 11.9 at TT, 11.7 at yes
                                           FF
Clock-path slew at most 60 ps              54.1 ps at SS at any pin of the    yes
                                           tree (``clkbuf_4_10_0_hclk/A``)
Mean insertion at SS no later than 353.7   312.3 ps                           yes
ps
At most 1,500 hold buffers                 590                                yes
Setup WNS at SS in ``func`` and ``bist``   +15.2 ps                           yes
at least +10 ps
No more SLVT cells than 1.0                332 (0.6%); 1.0 had 0.9% of 57,855 yes
                                           cells
Hold at least 0 at every corner, every     +2.8 ps (FF), +5.8 ps (TT), +9.4   yes
mode                                       ps (SS), the same in every mode
Fewer cells, less cell area, less TT power 54,510 cells, 7,429.4 um2, 104.6   yes; the power is 0.5 mW lower, since the
than 1.0                                   mW                                 sixteen macros take 91.4 mW of it
Hand-off constraints true at every corner  ``make check-handoff-timing``: 20  yes
                                           port-group checks in each of nine
                                           mode and corner pairs, worst
                                           difference 0.00 ps
========================================== ================================== ==========================================

The lockup latch. Sign-off counts ``scan_lockup_7`` among ``clk``'s sinks at the edge that opens it, the falling
edge less the half period: 348.4 ps at SS, where the registers see the rising edge at 296.8 to 330.5 ps. The
tree passes the falling edge about 24 ps later than the rising one over the 13 stages into the upper arm, and
the latch shares a leaf with registers whose rising edge arrives at 324.0 ps. ``make check-clocks`` at
``b5b3d72`` reads registers only; the check since ``cac7524`` reports latches as sign-off counts them, and on
this layout (read on ``tree_flow``'s final database, which equals this one) it gives 51.7 ps for registers and
the latch together, equal to sign-off's figure. A move of the latch at the tree stage brought it within the
registers' spread but cost 12.5 ps of setup at global route through an unrelated hold buffer, so it is not in
the release (``runs/tree_trials.rst``, The lockup latch).

The hand-off check compares, for each of the 20 port groups' worst setup and hold, the delivered netlist, SPEF
and SDC of each mode and corner with the final database timed by that mode's own constraints, one corner a
session; ``make test-handoff-timing`` shows it failing on the ``func`` file resolved at SS and timed at FF.

What stays open
---------------

- Sign-off's ``clock_skew_ns`` is 51.7 ps at SS, over the job's 50 ps, because it counts the lockup latch at
  its falling edge (above). The registers' skew is 33.7 ps. A move of the latch at the tree stage was tried
  and taken out again; the ECO has moved it since ``7df7f73``, which on this release's routed database gave
  33.7 ps for sign-off's figure, and ``make signoff`` on that build passed in full (run ``eco_latch``,
  ``runs/tree_trials.rst``). That commit is not released, and no clean build from an empty folder has run it.
- 273 hold buffers sit on port inputs. Each port budget counts its earliest change 0 ps after the reference
  register's clock, and the capture registers in the arm see the clock up to 29 ps later at FF, about 20 ps of
  it the 5% derate on two clock paths that share only the root (``runs/hold_margin.rst``). An earlier clock
  for the port-capture registers was not tried.
- 317 hold buffers sit on scan links between leaves; 3,815 of the 4,825 links now join registers of one leaf.
- Hold at FF is +2.8 ps, thinner than 1.0.1's +5.6 ps by design of the lower margins. Hold at TT is neither
  repaired nor compared by the flow; sign-off reads +5.8 ps.
- 1.1 was built once. Its placement equals ``full_pass_5``'s and every later database equals run
  ``tree_flow``'s, which started from that placement; the flow has repeated stage for stage across two clean
  builds of 1.0.1 (``runs/release_1_0_1.rst``). The thread count was not varied.
- The flow's own ``shift`` reports leave registers behind a held clock gate untimed; the flow repairs them with
  ``test_mode`` free, and ``make check-hold-coverage`` found every ``shift`` hold endpoint at FF that sign-off
  times in the flow's table, 10,868 of 10,869 within 1 ps.
- Every timing and power figure rests on the SRAM's typical-only Liberty and is an estimate.
