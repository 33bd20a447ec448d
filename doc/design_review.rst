=========================
Alaotra-BTB Design Review
=========================

The plan was reviewed before any design work by working concrete cases through it: sizes against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a fault shown by a failing case, with the fix now in the Design Specification and the
run that covers it. Rows 10 and 11 were found by a second reading of the fixed plan, and rows 12 to 16 by a
reading for the performance bin (937 ps) before any work on it, and row 17 by a scan of the testbench's
random seeds. The status column names the
run whose result settles the row.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 17 12

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - With one training in flight, a training needs four to six cycles against one offered every four. In
       sequential fetch ``fetch_addr[5]`` never changes, so a probe of lookup 0's bank never wins it. In a
       one-block loop with a settled history the OTA lookup stays on one bank, so OTA probes and drains never
       issue.
     - high
     - Two trainings in flight, with a wait on a set conflict. BTB and OTA probes granted by their own banks. OTA
       hits updated from the training without a read. A probe or drain displaces lookup 0 after two cycles, and
       takes the OTA lookup's bank after 32. A goal of 0.25 trainings a cycle.
     - ``FIGURE trainings_per_cycle`` in the workload; sequential fetch with a training every four cycles; a
       one-block loop with constant history
     - bench runs workload, seqfetch and loop pass at 0.25 trainings a cycle (commit f81db27; again at commit 978cff6 in sign-off's bench check of run full_pass_4)
   * - 2
     - An OTA lookup and an OTA probe of the other bank make sixteen reads in one cycle, but only twelve were
       forwarded. A second training's probe of an OTA set with an allocation pending misses it, and allocates the
       same tag into a second way or evicts an entry just marked useful.
     - high
     - Forwarding per macro: each of the sixteen macros matches its own set against the buffer. The unit table
       and ``UB_DEPTH`` are redone at the first synthesis.
     - one OTA set probed by two trainings with a push pending; no duplicate tag in a set afterwards
     - bench run collide passes (commit f81db27; again at commit 978cff6 in sign-off's bench check of run full_pass_4)
   * - 3
     - A lookup displaced by an update and reported as a miss makes the fetch unit fall through a known taken
       branch, a mispredict in up to half the cycles.
     - medium
     - ``pred_lookup[k]`` low means that block ``k`` was not looked up, and the fetch unit fetches it again.
     - every displaced lookup reports no hit and is counted apart from misses
     - bench runs workload and collide pass (commit f81db27; again at commit 978cff6 in sign-off's bench check of run full_pass_4)
   * - 4
     - A promotion pushes two entries in one cycle. With one free entry and ``train_ready`` high, one push has no
       place and is dropped or overwrites another location, and forwarding stops being exact.
     - medium
     - A training issues only with two free entries beyond the two reserved by the training ahead.
       ``train_ready`` depends on the skid buffer alone.
     - OTA pushes held behind the OTA lookup's bank until the buffer is full, then back-to-back promotions
     - bench run fullbuf passes (commit f81db27; again at commit 978cff6 in sign-off's bench check of run full_pass_4)
   * - 5
     - The first transfer after each reset is lost: an AHB transfer in the first cycle after ``hresetn`` rises
       completes OKAY and is discarded, and a fetch in the first two cycles after ``rst_n`` rises gets no
       prediction.
     - high
     - Both resets are synchronous in their own domain and registered once at the port, with no release
       synchronizer.
     - a fetch, a training and an AHB transfer in the first and second cycle after each reset
     - bench run resets passes (commit f81db27; again at commit 978cff6 in sign-off's bench check of run full_pass_4)
   * - 6
     - A port takes a transfer as its logic enters reset: ``train_ready`` stays high in the cycle ``rst_n``
       falls, and a BIST start written while the core enters reset completes OKAY with a busy bit that never
       clears.
     - high
     - ``train_ready`` is gated by the registered reset. A command completes only on the core's acknowledge and
       gets ERROR if the core is in reset or enters it first. Busy and done are read live from the core.
     - a core reset in each cycle of a flush and a BIST handshake, an AHB reset during a status read, both
       together, at the minimum lengths and from random states
     - bench runs resets and ahb pass (commit f81db27; again at commit 978cff6 in sign-off's bench check of run full_pass_4)
   * - 7
     - Case analysis on the BIST select in both ``func`` and ``bist`` leaves the select's own path to every
       collar mux untimed, though it switches with the clock running.
     - medium
     - The select is left free in ``func``, so its path and both mux inputs are timed. ``bist`` holds it at 1.
     - the select's paths in the ``func`` timing report; BIST started in mid-traffic with the first March
       element checked
     - bench run flushbist passes (commit f81db27; again at commit 978cff6 in sign-off's bench check of run full_pass_4); the select's paths appear in the func report of run place_restructured
   * - 8
     - L0 misses the 480 ps fetch budget: a 43-bit increment and three tag folds take about 640 ps against 524
       ps. The L2 estimate was also optimistic.
     - medium
     - L0 keeps the 8-bit set increment, the odd set and the OTA index fold. The tag carry and the folds move to
       L1. L2 is built in LVT.
     - worst L0 and L2 paths at SS in the placed design
     - run place_restructured: L0 worst path +135 ps, L2 worst path -13.8 ps (placement, estimate)
   * - 9
     - The 2% drop limit has no margin over the macro arms, which carry about 2.2 W/mm\ :sup:`2` from the macros
       alone. Feeding every M9 strap every 50 um is more optimistic than any bump map.
     - medium (estimate)
     - Bumps 50 um apart for each rail with 16 um pads, fed on the M9 straps under each pad, stated as an
       assumption for integration. M8 doubled over the upper arm; M9 in VSS and VDD pairs under every column
       of pads, and a pair between the columns.
     - static drop of both rails with all sixteen macros at 3 mW, and the drop map
     - met in run full_pass_4: VDD 1.39%, VSS 1.53% (sign-off ir passes); run full_pass_2 read VDD 1.39%, VSS
       1.49% (map ``runs/ir_vdd_full_pass_2.png``).
       Run full_pass_1, with M9 at the core grid's pitch, read 2.44% on VDD, since the upper arm's VDD pads
       fell between VDD straps (``runs/ir_vdd_full_pass_1.png``)
   * - 10
     - An indirect branch in a one-block loop, trained without an OTA hit: its OTA probe is on the OTA lookup's
       bank and waits 32 cycles each time, so training falls to about 0.03 a cycle.
     - high
     - An OTA probe of the OTA lookup's bank and set shares that lookup's read. Only taken indirect trainings
       without an OTA hit probe the OTA.
     - the one-block loop, indirect variant, with a training every four cycles
     - bench run loop passes (commit f81db27; again at commit 978cff6 in sign-off's bench check of run full_pass_4)
   * - 11
     - Trainings of one branch in a one-block loop: each is held until the previous one pushes and then waits
       two more cycles for lookup 0's bank, five cycles a training against one arriving every four.
     - high
     - A training's bank wait is counted while it is held behind an older training of the same set, so it
       probes in the first cycle after that push, three cycles a training.
     - the one-block loop, direct variant, and sequential fetch, each with a training every four cycles
     - bench runs loop and seqfetch pass (commit f81db27; again at commit 978cff6 in sign-off's bench check of run full_pass_4)
   * - 12
     - The core reset's minimum of 12 ``clk`` cycles is derived at 1.072 ns. At 937 ps the reset must cover
       0.937 + 7.5 + 2.5 + 0.937 = 11.87 ns, 12.7 periods, and 12 cycles last 11.24 ns, so an AHB command
       request pending at the reset can still be high when the core leaves reset and be taken as a new command.
     - high
     - Each reset's minimum is given per bin: ``rst_n`` low for 13 ``clk`` cycles in the performance bin and 12
       in the efficiency bin; ``hresetn`` 4 ``hclk`` cycles in both (Design Specification, Resets).
     - the reset derivation; bench runs resets and ahb at 1.072 ns with 12 cycles; ``make sim-performance-reset``
       runs resets (two seeds) and ahb at 937 ps with 13 cycles
     - ``make sim-performance-reset`` passes at 13 cycles (commit 780fd81) and fails at 1. It also passes at
       12 and at 3, since a simulated synchronizer takes the new value at the first edge that samples it, while
       the derivation allows for a first sample that resolves to the old value. The simulation cannot show the
       0.63 ns shortfall, and the 13 cycles rest on the derivation
   * - 13
     - The 273 port-input hold buffers of release 1.1 sit on the fetch-address stage, which has 389 ps at 937 ps.
       ``fetch_history[21]`` to ``u_index.ota_index_q[3]`` read +99.0 ps at global route at 1.072 ns with one
       hold buffer, about -36 ps at 937 ps. Moving the history fold into L1 instead would leave about 850 ps of
       work against 847 ps.
     - high
     - Port-input hold is fixed at its cause, the zero minimum input delay at the mean clock arrival against
       capture registers clocked up to 29 ps later at FF, not by buffers on the input stage. Hold repair leaves
       every path's setup at or above its stage's aim. No hold buffer may sit on a fetch or training input path
       whose setup at 937 ps is under +20 ps.
     - the failing-endpoint table by stage; ``make hold-buffers`` by class with each port path's setup
     - met in run full_pass_12 (release 1.3): on the final database with its extraction at SS at 937 ps, 283 of
       the 643 hold buffers sit on port inputs and none on a fetch or training path under +20 ps, the worst
       through one reading +25.9 ps (``make port-hold-buffers``). That holds since the patch stage moves the
       other cells of such a path under +25 ps one threshold step faster (``12c7af3``, six swaps on three
       paths); without it, in run full_pass_11, ``fetch_history[9]`` to ``u_index.ota_index_q[0]`` read +17.7 ps
       through ``hold26997``. Release 1.2 (full_pass_9) read +35.4 ps at worst. Hold repair keeps setup at each
       stage's aim since ``4a3b111``; with release 1.1's flow 141 such buffers sat on paths under +20 ps at
       global route (run ``perf_base``, ``runs/performance_bin_attempts.rst``). The port-input buffers
       themselves remain (283, against 277 in release 1.2 and 273 in release 1.1)
   * - 14
     - The worst path at 937 ps runs from the trainer's decision to the update buffer's entry word, about
       -120 ps. Deciding a cycle earlier or later looks like a fix, but the entries' select, location and age are
       already registered, and a later push breaks the rule that a same-set training probing in the next cycles
       sees the push, which cuts same-set trainings to the offered rate with no margin.
     - high
     - The decision logic itself is made shorter; the push cycle and the forwarding rules stay as they are.
     - bench runs collide and loop and the workload's training rate; the Murphi model of the update path; the
       plan's review of any moved stage boundary
     - the push logic is shorter since ``4a3b111`` with the push cycle unchanged; the bench, the update-path
       bench and the Murphi models pass, and ports, pushes and buffer state equal release 1.1's cycle by cycle
       over 52 runs. No stage boundary moved. The class reads +10.7 ps at global route in run
       ``perf_attempt1``, and +16.6 ps in run ``perf_region`` once the region correction selects last. In the
       final layout of run full_pass_9 (release 1.2) it reads +14.7 ps at SS at 937 ps on the extraction, with
       no failing endpoint in the block; the locked bench passes in both bins' sign-off
   * - 15
     - The specification's period and crossing bound are longest values (1.072 ns), so a run meant for 937 ps
       whose period falls back to 1.072 ns, or whose crossings keep a fixed 1.072 ns bound, still passes. Two
       bins under one configuration name would also share one record of figures.
     - high
     - Every mode's constraints read the core period from ``CORE_PERIOD_PS``, which has no default. The
       crossings, ``bist_start`` and the scan enable's window follow it. Each bin has its own sign-off
       configuration, with a goal on ``period_ns`` and a record under its own name.
     - ``make test-core-period``; the hand-off constraint check of each bin's clock period; each bin's
       sign-off record naming its period
     - ``make test-core-period`` passes (commit 780fd81): without the variable, or with a value that is not a
       number, the constraints stop. In run full_pass_9 (release 1.2) the record of ``alaotra_btb`` names
       ``period_ns`` and ``max_delays_ns`` 0.937 and that of ``alaotra_btb_efficiency`` 1.072 and 1.072, each
       bin's goal on ``period_ns`` passes, and ``make check-handoff-timing`` times the hand-off SDCs of both
       bins. That build also showed that the bin's period must reach the workload run that gives power: the
       performance bin's sign-off failed ``power`` and ``ir`` until its configuration passed
       ``+period_ns=0.937`` to that run (commit 46bb990)
   * - 16
     - "Any other port at 55% of its clock's period" would give 515 ps at 937 ps, 75 ps less for the chip than
       the 590 ps that the Interface Specification gives ``rst_n``, the test pins, the BIST pins and
       ``scan_out``.
     - low
     - Those ports keep 590 ps in both bins; every port budget is written in picoseconds.
     - the constraints and each bin's hand-off constraints
     - the constraints give 590 ps at both periods (commit dbf8e2f); run full_pass_9 delivers an SDC for each
       bin, mode and corner, and ``make check-handoff-timing`` compares every port group of each with the final
       database
   * - 17
     - Ten two-block loops entered one after another, each alternating between two blocks whose OTA indices lie
       in one bank, with the path history still changing for the first 64 iterations and one indirect training
       offered every four cycles. Trainings sent while the history settles probe the lookup's OTA bank off its
       set and wait 32 cycles, and every later training of the same set waits behind them, so the trainer falls
       behind and does not catch up. The workload run at seeds 130, 161 and 164 (of 1 to 260) shows the same
       stall on a smaller scale (0.2492, 0.2472 and 0.2492 trainings a cycle).
     - high
     - None in this release: the required 0.25 trainings a cycle is missed in such loops, and the Design
       Specification's Throughput section lists the miss. The OTA lookups displaced (0.922 to 0.962 performed
       a cycle) lie within the requirement's exception for an update that takes a bank, one bank-cycle in
       four, which covers the OTA lookup because an OTA write to the bank that the lookup holds must take one
       of its cycles.
     - ``make sim-rate``, with a branch unit that holds offers and one that drops them, at ``UB_DEPTH`` 8, 16
       and 24 and both periods
     - missed: 0.062 to 0.081 trainings a cycle with held offers (backlog about 2,000), 0.214 with dropped
       offers (14.5% dropped); the runs fail (commit a472e3c)
