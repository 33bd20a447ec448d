Fourth full pass: the clean build
=================================

Run ``full_pass_4`` is ``make final`` started in an empty build folder on a clean clone at commit ``529f637``
(HOME empty, eight threads), 206 minutes from synthesis to the final reports and the layout picture. In the
same folder, ``make -j4 signoff SIGNOFF_ARGS=--record`` then ran at commit ``978cff6``: the two commits differ
in documents, records and the ``signoff`` recipe of ``mk/flow.mk`` only, and make's content digests rebuilt no
stage of the flow, so the command started with the views. With its stale pending row removed, the release
run and a second ``make signoff`` at ``8232a77`` gave SIGNOFF PASS (``runs/release_1_0.rst``). Every timing and power figure rests on the
typical-only SRAM model and is an estimate.

Stages
------

================================ ============== ============== ============= ==================================
Stage                            Setup WNS, SS  Hold WNS, SS   Hold WNS, FF  Other
================================ ============== ============== ============= ==================================
Synthesis                                                                    52,245 cells (Yosys), 52,229 by
                                                                             sign-off's count
Placement (ideal clocks)         -2.4 ps                                     fitted wire RC
Clock tree, before repair        -60.1 ps       -62.1 ps       -42.6 ps
Clock tree, after repair         -0.0 ps        +14.5 ps       +5.6 ps       3,032 hold buffers
Global route, before repair      -30.3 ps       +11.2 ps       -33.9 ps
Global route, after repair       -21.6 ps       +16.5 ps       +9.1 ps       262 hold buffers; one endpoint
                                                                             below zero (below)
Detailed route                                                               33,728, 9,408, 8,285, 398, 21,
                                                                             0 markers; 90 min, 24.9 GB
Routed and extracted             +0.6 ps        +13.4 ps       +1.5 ps       9 slew misses; both corners in
                                                                             one session
ECO                                                                          14 buffers for slew, 23 threshold
                                                                             swaps, 6 hold buffers; 194 nets
                                                                             rerouted in one session: 2,977,
                                                                             1,139, 1,099, 18, 14, 14, 0
                                                                             markers, 59 min, 25.9 GB
Patch (``func``, ``bist`` at SS) +14.9 ps                                    no setup endpoint within 5 ps;
                                                                             one swap for a slew miss
Final, one corner a session      +14.9 ps       +13.3 ps       +6.2 ps       ``func`` and ``bist``
================================ ============== ============== ============= ==================================

Sign-off
--------

``signoff run signoff/alaotra_btb.toml -j 8 -D flow=build/flow --record`` (signoff 1.6d)::

   PASS  size, placement, structure, design, crossings, bench, lvs, equiv, grid, coverage, parasitics,
         electrical, corners, macros, power, routing, ir, gatesim, drc, clocks, constrained, exceptions,
         sdc, mutants, rtl, goals
   FAIL  slack        54 of 55 items passed
         fail pending/*: nothing fails under the pending row alaotra_btb:slack: remove the row
   SIGNOFF FAIL alaotra_btb (not signed off): 26 passed; failed: slack; not applicable: lock, frozen,
         antenna, rebuilt, levels, faults, record

Every slack item passed; the one failure is the pending row that ``full_pass_2_patch`` had left for its hold
miss, which this database no longer has. ``signoff/pending`` is now empty. ``lock`` was not applicable because
the clone had no locked limits beside it; CI and the release run name the same limits file, which ``lock``
compares wherever they are present.

================================= ==================================================================
Figure                            Value
================================= ==================================================================
Setup, ``func`` and ``bist``, SS  +14.87 ps, ``u_trainer.l3_ota_q`` to ``u_ub.g_entry[10].word_q[32]``
Hold, ``func`` and ``bist``, FF   +6.20 ps, ``u_region.upper_q[225]`` to ``u_region.upper_q[73]/SI``
Hold, ``shift``, FF               +0.24 ps, ``u_mbist.fail[0]`` to ``u_ahb.u_status_sync.stage1_q[0]``
Static drop                       VDD 1.391%, VSS 1.528% (at most 2%)
Cells, cell area, power           52,229 from synthesis; 7,657.6 um2; 105.1 mW (estimate)
================================= ==================================================================

The project's own checks (``make signoff``): ``check-floorplan`` passes (58.0% of the L, eight chains of 604
registers, one lockup latch), SLVT 0.9% of 57,855 cells, ``check-clocks`` passes in all nine mode and corner
pairs (``clk`` register skew 106.4 ps at SS, port registers at most 21.2 ps from the mean against 53.6,
clock-path slew at most 43.5 ps against 60), ``scan-sim`` shifts every chain of the final netlist, and the
four-state reset check passes (and fails without the core reset). ``check-arcs``, ``check-views`` and
``check-pin-order`` are listed in the run table.

Violation classes
-----------------

Input hold at the port registers
   ``full_pass_2_patch`` missed hold by 2.4 ps at FF and 1.4 ps at SS on ``train_slot`` into the trainer's skid
   entries, because the ECO that made it read the constraints before the parasitics (run ``timing_order``).
   The tree, global-route and ECO sessions of this run all read the parasitics first, and the hold margin
   after the tree and at global route is 10 ps. The inputs now pass: the worst hold in ``func`` at FF is a
   scan path inside the region table (+6.2 ps), and no port path is among the worst.

   Why sign-off read the ``func`` miss in ``shift`` while the flow's own ``shift`` session read +2.4 ps: in
   ``shift`` the clock gates' SE pin is held at 1 by case analysis on ``test_mode``. OpenSTA passes no rising
   edge through an ICG whose SE or ENA is held at 1, so in the flow's ``shift`` session every register behind a
   clock gate is clocked by a clock with no arrival. On ``full_pass_2_patch`` at FF that session found "No
   paths found" into ``u_trainer.g_skid[1].entry_q[3]`` and reported the path from ``train_slot`` as
   unconstrained. Sign-off times registers behind held gates, so it reads the same budget in ``shift`` as in
   ``func``. The flow repairs with ``constraints/alaotra_btb_flow.sdc``, where ``test_mode`` is free, so a
   repair in ``func`` covers ``shift``; the flow's own ``shift`` reports still leave those registers out.

Clock-gating setup
   Each update-buffer entry's clock gate took its enable from the push's write decision, about 25 levels
   that had to settle by the gate's clock pin. The tree builder puts a gate high in the tree, above a branch
   of three to five levels to the entry's 76 registers, which placement spreads over the lower arm: on
   ``full_pass_3`` the gates' clock pins saw the edge at 180 to 224 ps and the launching registers at 340 to
   400 ps. Commit ``4e9bc3e`` opens each gate in a push cycle for every entry that a push can write, from
   registers alone, and moves the write decision to a data select at the flops. At the tree the worst
   update-buffer gate enable went from +3.8 ps to +81.3 ps (platform wire RC, placement parasitics). In this
   run no gate check is near the worst paths, and the patch stage found no setup endpoint within 5 ps
   (``full_pass_2``: 148 swaps, 87 of them LVT to SLVT). The worst setup path is now the write select
   itself, at +14.9 ps.

Routed against estimated timing
   ``flow/layer_rc.tcl`` fits the estimate's wire RC to the extraction (``runs/parasitics_calibration.rst``).
   On this build's globally routed database the fitted estimate reads the near-critical endpoints 1.4 ps
   worse than the extraction on average, where the platform's values read 11.1 ps better. Global route left
   one input path (``fetch_history[25]`` to ``u_index.ota_index_q[7]``) at -21.6 ps; routed and extracted, the
   whole design read +0.6 ps. The ECO rebuilt 194 nets, against 834 in ``full_pass_3``.

The ECO's route
   It routed in one session without a DRT-1231 stop. The cause and the retry are in
   ``runs/eco_route_cause.rst``.

Arcs that the corner libraries treat differently
   The RVT XOR and XNOR cells are barred (``runs/corner_arcs.rst``), so the final layout holds none of the
   cells whose FF arcs the flow's two-corner sessions drop.

Other figures of the clean build
   Register skew at SS rose from 67.3 ps (``full_pass_2``) to 106.4 ps. The leaves' balancing aims at the
   90th percentile of their arrivals and delays only early leaves, and with the fitted wire RC a few leaves
   arrive up to 87 ps after that target (455 ps against 368 ps in the tree session's estimate). Port registers
   stay within 21.2 ps of the mean. Hold in ``shift`` at FF is +0.24 ps on the path from the BIST fail bits
   into the fabric clock's status synchronizer, which is timed in ``shift`` because the tester drives both
   clocks with one waveform.

What was not done
-----------------

The skew growth was not traced leaf by leaf. The estimate's late clock (25 ps on average) is not modelled
apart from the signal wires. The flow's own ``shift`` reports do not time registers behind clock gates, as
described above.
