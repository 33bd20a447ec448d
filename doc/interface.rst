=====================================
Alaotra-BTB Interface Specification
=====================================

This document gives what is seen at the ports of ``alaotra_btb``: the ports, the transfer rules of each
interface, the register map, and the outcome wherever two requests can meet on one set, resource or register.
The function behind the ports (folds, entry formats, prediction and training policy) is given in the Alaotra-BTB
Design Specification, and a testbench needs both documents and nothing else.

Edges are rising clock edges. Edge ``n`` of a clock samples the inputs driven in the cycle that it ends, and
outputs registered at edge ``n`` are seen by the other side at edge ``n+1``. "Cycle ``n``" is the cycle that ends
at edge ``n``.

Ports
=====

The budget is the input or output delay of the specification's limits and the time left inside the block after
the 35 ps setup uncertainty and a 33 ps flip-flop setup, at the efficiency bin's 1.072 ns. The delays are the
same in the performance bin, so the time inside is 135 ps shorter at 937 ps. Inputs in ``func`` and ``bist`` have a minimum delay
of zero, and in ``shift`` each data port has 2.5 ns of the 10 ns period on each side. Unlisted drivers are
``BUFx2_ASAP7_75t_R`` and unlisted loads 5 fF.

Core clock and reset
--------------------

========== ==== ===== ======= ==================================== ============== =====
Port       Dir  Width Clock   Budget                               Edge           Layer
========== ==== ===== ======= ==================================== ============== =====
``clk``    in   1             driver ``BUFx4_ASAP7_75t_R``         bottom, centre M5
``rst_n``  in   1     clk     590 ps in, 414 ps inside             bottom, centre M5
========== ==== ===== ======= ==================================== ============== =====

``rst_n`` is active low and synchronous. It must be held low for at least 12 ``clk`` cycles in the efficiency
bin (1.072 ns) and 13 in the performance bin (937 ps).

Fetch
-----

================== ==== ===== ===== ==================================== =================== =====
Port               Dir  Width Clock Budget                               Edge                Layer
================== ==== ===== ===== ==================================== =================== =====
``fetch_valid``    in   1     clk   480 ps in, 524 ps inside             notch, vertical     M4
``fetch_addr``     in   48    clk   480 ps in, 524 ps inside             notch, vertical     M4
``fetch_history``  in   64    clk   480 ps in, 524 ps inside             notch, vertical     M4
================== ==== ===== ===== ==================================== =================== =====

``fetch_history`` is the fetch unit's speculative path history, since only the fetch unit knows which
predictions it followed. ``fetch_addr[0]`` is not used.

Prediction
----------

All prediction ports are outputs on ``clk`` with 430 ps of output delay, which leaves 607 ps inside the block
from the clock port to the pin. They are on the notch's horizontal edge, on M5.

=================================== ===== ==========================================================================
Port                                Width Meaning
=================================== ===== ==========================================================================
``pred_valid``                      1     a prediction for the fetch sampled four edges earlier
``pred_lookup``                     2     bit ``k``: block ``k`` was looked up
``pred_hit``                        2     bit ``k``: block ``k`` holds a predicted branch (only with its lookup bit)
``pred_offset0``, ``pred_offset1``  4     half-word offset of the branch in its block
``pred_type0``, ``pred_type1``      3     branch type
``pred_target0``, ``pred_target1``  48    predicted target, bit 0 zero
``pred_way0``, ``pred_way1``        2     BTB way of the branch
``pred_ota_lookup``                 1     the OTA lookup of this fetch was performed
``pred_ota_hit``                    1     the OTA hit and its target replaced a returned polymorphic indirect
                                          branch's target
``pred_ota_way``                    2     OTA way of that target
``pred_ota_slot``                   1     lookup whose target was replaced (0 or 1)
=================================== ===== ==========================================================================

Training link
-------------

All training inputs have 590 ps of input delay, which leaves 414 ps inside the block. ``train_ready`` has 590 ps
of output delay and a 10 fF load, which leaves 447 ps. The training ports are on the bottom edge, on M5.

===================== ==== ===== =============================================================================
Port                  Dir  Width Meaning
===================== ==== ===== =============================================================================
``train_valid``       in   1     a training is offered
``train_ready``       out  1     the block accepts a training at this edge
``train_pc``          in   48    address of the branch
``train_target``      in   48    resolved target (bit 0 ignored)
``train_type``        in   3     branch type
``train_taken``       in   1     the branch was taken
``train_history``     in   64    ``fetch_history`` sent with the fetch that predicted the branch
``train_slot``        in   1     0: the branch was in lookup 0's block; 1: in lookup 1's block
``train_hit``         in   1     ``pred_hit`` for the branch at prediction time (a hint, not used)
``train_way``         in   2     ``pred_way`` for the branch at prediction time (a hint, not used)
``train_ota_hit``     in   1     the branch's predicted target came from the OTA (``pred_ota_hit`` = 1 and
                                 ``pred_ota_slot`` = ``train_slot``)
``train_ota_way``     in   2     ``pred_ota_way`` when ``train_ota_hit`` is 1
===================== ==== ===== =============================================================================

AHB-Lite slave
--------------

All AHB ports are on the left edge, on M4, and are timed on ``hclk`` with 1.1 ns of input and output delay, which
leaves 1,332 ps inside the block for inputs and 1,365 ps for outputs. ``hclk`` is driven by
``BUFx4_ASAP7_75t_R``.

=============== ==== ===== =================================================================
Port            Dir  Width Meaning
=============== ==== ===== =================================================================
``hclk``        in   1     fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``     in   1     active-low synchronous reset, at least 4 ``hclk`` cycles
``hsel``        in   1     slave select
``haddr``       in   12    byte address
``htrans``      in   2     transfer type
``hwrite``      in   1     write
``hsize``       in   3     transfer size; only 3'b010 (word) is legal
``hwdata``      in   32    write data
``hready``      in   1     the bus's HREADY
``hreadyout``   out  1     this slave's HREADYOUT
``hresp``       out  1     response, 1 for ERROR
``hrdata``      out  32    read data
=============== ==== ===== =================================================================

HBURST, HPROT and HMASTLOCK are not ports, because the slave ignores them.

BIST and scan
-------------

These ports are on the left edge, on M4.

=============== ==== ===== ====================================================================================
Port            Dir  Width Meaning and timing
=============== ==== ===== ====================================================================================
``bist_start``  in   1     asynchronous; a rising edge starts a run. Its path to the synchronizer is held within
                           1.072 ns
``bist_done``   out  1     ``clk``, 590 ps of output delay (55% of the period)
``bist_fail``   out  1     ``clk``, 590 ps of output delay
``test_mode``   in   1     0 in ``func`` and ``bist``, 1 in ``shift``; drives the clock gates' SE
``scan_en``     in   1     0 in ``func`` and ``bist``, 1 in ``shift``
``scan_in``     in   8     chain inputs, ``shift`` only
``scan_out``    out  8     chain outputs; tied low in the RTL, connected when the chains are stitched
=============== ==== ===== ====================================================================================

Fetch and prediction
====================

The fetch interface has no backpressure. Each edge at which ``fetch_valid`` is sampled high, outside reset,
starts one fetch, and that fetch gets one prediction: the outputs registered at edge ``n+3`` for a fetch
sampled at edge ``n``, seen by the fetch unit at edge ``n+4``. The latency is four cycles. A cycle without a fetch
gives ``pred_valid`` low four cycles later.

When ``pred_valid`` is low, ``pred_lookup``, ``pred_hit``, ``pred_ota_lookup`` and ``pred_ota_hit`` are low and
the other outputs are don't-care. When ``pred_hit[k]`` is low, the offset, type, target and way of block ``k`` are
don't-care. When ``pred_ota_hit`` is low, ``pred_ota_way`` and ``pred_ota_slot`` are don't-care. The control
outputs (``pred_valid``, ``pred_lookup``, ``pred_hit``, ``pred_ota_lookup``, ``pred_ota_hit``, ``train_ready``,
``bist_done``, ``bist_fail``, ``hreadyout``, ``hresp``) are known from the first cycle after a reset.

Displaced lookups
-----------------

``pred_lookup[k]`` low means that block ``k`` was not looked up, never that it holds no branch. A training's probe
or a buffer drain took its bank, and ``pred_hit[k]`` is then low. The fetch unit ends that fetch before block
``k`` and fetches it again (for ``k`` = 0, the same address). ``pred_ota_lookup`` low likewise means that the OTA
was not looked up and no target was replaced. Under the arbitration rules a displaced lookup 0 is rare (a probe
or drain must first wait two cycles) and a displaced OTA lookup rarer still (32 cycles), while lookup 1 gives way
to any probe or drain of its bank.

Results
-------

For a performed lookup, the prediction is the one that the Design Specification's rules give from the arrays and
the region table as seen by that lookup (see Training visibility). With ``CTRL.BTB_EN`` low each performed lookup
reports ``pred_hit[k]`` low and no target is replaced. With ``CTRL.OTA_EN`` low ``pred_ota_hit`` is low and no
target is replaced. Lookups are reported in ``pred_lookup`` and ``pred_ota_lookup`` whatever the enables. A change
of ``CTRL`` applies to each prediction registered more than 8 ``clk`` cycles after the end of the write's data
phase, and a prediction registered earlier may follow either value. After an AHB reset the 8 cycles count from
the first ``hclk`` edge that samples ``hresetn`` low.

Training
========

Transfer
--------

A training is transferred at each ``clk`` edge at which ``train_valid`` and ``train_ready`` are both high.
Once ``train_valid`` is high, the branch unit holds it and the other training inputs until the transfer is made.
``train_ready`` does not depend on ``train_valid`` and is driven from flops. ``train_ready`` is low
while the core is in reset, from the cycle after ``rst_n`` is first sampled low, while a flush or BIST runs, and
while the two-entry skid buffer is full. A training with ``train_taken`` low is accepted and has no effect.

Training visibility
-------------------

Trainings take effect one at a time, in the order in which they were accepted. Each lookup sees the arrays and
the region table as left by the first ``j`` accepted trainings for some ``j``, and a later lookup does not see fewer
trainings than an earlier one. The two entries of a promotion are pushed in one cycle, and a lookup sees both or
neither.

* A training accepted at edge ``t`` is never seen by a fetch sampled at edge ``t+2`` or earlier.
* When no further training is offered and ``fetch_valid`` stays low from the last acceptance on, a fetch sampled
  32 or more edges after the last acceptance sees all accepted trainings.
* With fetches running, the delay is bounded by the arbitration rules but not fixed. A testbench can keep one
  model state after each accepted training, and accept a prediction that matches any state from the one matched
  by the previous prediction up to the one after the last training accepted at edge ``n-3`` or earlier, for a
  fetch sampled at edge ``n``.

The region table makes one exception. A training that replaces a region entry (after 32 distinct values of
``train_target[47:36]`` since the last flush) changes the upper target bits of older entries that point to it, and
a lookup takes the upper bits from the table as it stands in its L3 cycle. While no more than 32 distinct upper
target values have been trained since the last flush, the rule above is exact.

Requests on one set
===================

A lookup is sampled at edge ``n`` and reads the macros in its L1 cycle, cycle ``n+1``. A training's probe reads in
its L1 cycle, and its pushes enter the update buffer at the end of its push cycle. A drain writes a macro in
the cycle that it is granted. A flush writes one set of all sixteen macros in each of its 256 cycles.

Forwarding makes each read, lookup or probe, see all pushes made before its L1 cycle, whether the entry is still
pending or has drained. A read whose L1 cycle is the push cycle returns the location's previous content. A push
made later is not seen.

=============================== ====================================== ===================================== =======================================
Event on the lookup's set       before the lookup's L1 cycle           in the lookup's L1 cycle              after the lookup's L1 cycle
=============================== ====================================== ===================================== =======================================
probe (BTB)                     no effect                              arbitration: the probe displaces      no effect
                                                                       lookup 1, or lookup 0 once it has
                                                                       waited two cycles; otherwise it waits
probe (OTA)                     no effect                              same set: shares the lookup's read,   no effect
                                                                       both proceed; other set of the bank:
                                                                       waits, or displaces the OTA lookup
                                                                       after 32 cycles
push                            seen                                   not seen (previous content)           not seen
drain                           seen (the macro holds it)              only one uses the bank: the drain     seen (forwarded from the buffer)
                                                                       displaces the lookup under the same
                                                                       rules as a probe, or waits
flush                           lookup reads the content before the    performed, reported as a miss         performed and a miss until the flush
                                flush                                                                        ends; then the arrays are empty
=============================== ====================================== ===================================== =======================================

Other meetings on one set have these outcomes:

Push onto a pending location
   The newer word replaces the pending one and the entry keeps its age. A lookup after the push sees only the
   newer word.

Push onto a location that drains in the same cycle
   The drain writes the older word and the push takes a new entry, which drains later. A lookup after the push
   sees the newer word (forwarded, then from the macro).

A promotion's two pushes
   The BTB entry (polymorphic set) and the OTA entry enter the buffer in one cycle. Buffer space for both is
   reserved before the training's probe issues. Neither is dropped, and each lookup sees both or neither.

Two trainings on one set
   A training whose BTB set or OTA set equals that of an older training in flight waits until the older one has
   pushed, then probes and sees that push. The result is that of the two trainings applied in acceptance order.
   Two trainings of one branch that both allocate therefore leave one entry, not two.

Probe and lookup of one BTB set in one cycle
   The probe does not share the lookup's read. It takes the bank or waits under the priority rules, and either
   way it returns the content that the lookup would have returned.

Flush, BIST and commands
========================

Lookups during a flush or BIST
   During the initialisation flush, an AHB flush, a BIST run and the flush that follows it, each fetch is looked
   up and misses: ``pred_lookup`` = 2'b11, ``pred_ota_lookup`` = 1, ``pred_hit`` = 2'b00, ``pred_ota_hit`` = 0. A
   fetch whose L1 cycle falls before the flush's or run's first cycle reads the earlier content. After a flush
   all lookups miss until a training allocates again.

Trainings during a flush or BIST
   ``train_ready`` is low from the cycle after the flush or run starts until the flush ends. Trainings accepted
   before the start and not yet pushed are discarded, and so is one accepted at the edge at which the flush or
   run starts, and so are pending buffer entries.

BIST start by pin while busy
   Counting the first ``clk`` edge that samples ``bist_start`` high as edge 1, a rising edge is judged at edge 3.
   It is ignored, and not remembered, when edge 3 falls in reset or before the first edge that samples
   ``train_ready`` high after the initialisation flush, a flush or a run, or one edge after the core accepts a
   flush or BIST command. Otherwise it starts a run at edge 3. A level held high starts nothing until it falls
   and rises again.

Commands while busy or in reset
   A flush or BIST command written while the core is in reset, initialising, flushing or running BIST gets an
   ERROR response and has no effect. So does a command that the core would accept at the edge at which a
   ``bist_start`` rise starts a run (its edge 3), and the pin's run then goes ahead without inject. A command and
   a rise therefore never both start, and the response tells which one did.

Core reset during a command handshake
   The command is ended by the reset. The response is ERROR, or OKAY if the core had accepted the command before
   it entered reset. Either way the core leaves reset with the initialisation flush and no BIST result.

AHB reset alone
   The registers return to their defaults and the core keeps running. A command whose handshake is under way may
   or may not be carried out (the order is free), and if it is carried out it runs to its end. A flush or BIST
   run already in progress is not affected, and its busy, done and fail bits stay readable.

Flush command during traffic
   Lookups and trainings behave as above. The ``FLUSH`` write completes when the core accepts the command, and
   from then until the flush ends a read of ``FLUSH`` or ``STATUS`` shows ``FLUSH_BUSY`` set.

AHB-Lite transfers
==================

The slave follows AMBA AHB-Lite. A transfer starts with an address phase sampled with ``hsel``, ``hready`` and
``htrans[1]`` all high (NONSEQ or SEQ, which are treated alike). IDLE and BUSY transfers get a zero-wait OKAY.

* A transfer is legal when ``hsize`` is 3'b010, ``haddr[1:0]`` is 2'b00 and the offset is in the register map.
  Any other transfer gets ERROR and has no effect.
* ERROR is a two-cycle response: the first cycle has ``hreadyout`` low and ``hresp`` high, the second has both
  high.
* A legal read, a write to ``CTRL`` and a write to a read-only register complete with OKAY and no wait
  state. A write to a read-only register is ignored. A ``CTRL`` write takes effect at the end of its data
  phase.
* A write to ``FLUSH`` or ``BIST`` always takes at least one wait state, because the slave learns from the data
  whether it is a command. With ``hwdata[0]`` low it completes with OKAY after one wait state (a ``BIST`` write
  then updates the inject fields only). With ``hwdata[0]`` high it is a command: ``hreadyout`` stays low until the
  core has accepted or refused it, and the response is OKAY if it was accepted, else ERROR.
* ``hreadyout`` is high and ``hresp`` low from the second ``hclk`` edge that samples ``hresetn`` low until the
  reset ends, and no transfer is taken in reset. The first address phase sampled after the edge that samples
  ``hresetn`` high is taken.

Register map
------------

Registers are 32-bit words at the byte offsets below. Bits not listed read as zero and ignore writes. Live bits
are read from the core domain through synchronizers. They lag the core by two or three ``hclk`` cycles and
cannot stay stale.

=========== ============ ======== ============== ==================================================================
Offset      Name         Access   Reset          Fields
=========== ============ ======== ============== ==================================================================
0x000       ID           RO       0x4254_4231    identification
0x004       CTRL         RW       0x0000_0003    [0] BTB_EN, [1] OTA_EN
0x008       FLUSH        W, R     live           write [0] = 1: flush command. Read: [0] FLUSH_BUSY, [1] INIT_BUSY
                                                 (live)
0x00C       BIST         RW       0x0000_0000    write [0] = 1: start command; [8] INJECT_EN and [7:4] INJECT_MACRO
                                                 are stored by each write. Read: [0] BUSY, [1] DONE, [2] FAIL
                                                 (live), [7:4] INJECT_MACRO, [8] INJECT_EN
0x010       BIST_FAIL    RO       0x0000_0000    [15:0] sticky fail bit of each macro in the last run (live)
0x014       STATUS       RO       live           [0] CORE_RESET, [1] INIT_BUSY, [2] FLUSH_BUSY, [3] BIST_BUSY
=========== ============ ======== ============== ==================================================================

A live field shows the core's state. ``CORE_RESET`` is set during the core reset, ``INIT_BUSY`` from the core
reset until the initialisation flush ends, and the other live fields are zero after a core reset. An AHB reset alone resets ``CTRL`` and the
inject fields and leaves the live fields showing the core.

================== =================================================================================================
Field              Meaning
================== =================================================================================================
FLUSH_BUSY         a flush is running, by command or after a BIST run
INIT_BUSY          the core is in reset or its initialisation flush is running
BIST.BUSY          March C- is running (it falls as DONE rises; the flush that follows shows as FLUSH_BUSY)
BIST.DONE          a run has ended; high until the next start or core reset, like ``bist_done``
BIST.FAIL          OR of the sixteen fail bits, valid while DONE is set, like ``bist_fail``
BIST_FAIL          fail bit of each macro, final whenever DONE reads as set
INJECT_EN          the next run started by the AHB command inverts the expected data of macro INJECT_MACRO
CORE_RESET         the core reset flag, synchronized into ``hclk``
================== =================================================================================================

Macro numbering for ``BIST_FAIL`` and ``INJECT_MACRO``:

=========== ============================
Macro       Array, bank, ways
=========== ============================
0 to 3      BTB bank 0, ways 0 to 3
4 to 7      BTB bank 1, ways 0 to 3
8 to 11     OTA bank 0, ways 0 to 3
12 to 15    OTA bank 1, ways 0 to 3
=========== ============================

Inject
------

The inject fields in force for a run are those stored when its start command was written, including those written
by the start command itself. Writing them during a run does not change that run. A run started by ``bist_start``
never injects. With INJECT_EN set, the injected macro's expected data is inverted, so that macro's fail bit is set
and the other fail bits show their macros' results. A core reset clears the fail bits, and an AHB reset clears
the inject fields.

Resets at the ports
===================

Core reset
   Let ``rst_n`` be first sampled low at edge ``e``. A training may still be accepted at edge ``e`` and is
   discarded with the rest of the core state (the branch unit shares ``rst_n``). ``train_ready`` is low in the
   cycle after edge ``e``, and ``pred_valid``, ``bist_done`` and ``bist_fail`` are low from edge ``e+1``. Fetches
   sampled at edge ``e-3`` or earlier get their predictions, and later ones get none. Fetches sampled after edge
   ``e`` and before edge ``r`` below are ignored.

   Let ``rst_n`` be first sampled high at edge ``r``. A fetch sampled at edge ``r`` or later is accepted,
   performed and reported as a miss until the initialisation flush ends. ``train_ready`` rises when the flush ends, within 260
   cycles of edge ``r``. The AHB registers keep their values throughout.

AHB reset
   ``hresetn`` low resets ``CTRL`` and the inject fields. ``hreadyout`` is high and ``hresp`` low during the reset
   (from its second edge), and the first address phase sampled after the edge that samples ``hresetn`` high is taken. The core keeps
   running.

Both resets together
   Each behaves as above, and nothing else follows from their overlap. A command cannot be under way after both
   have ended.

The minimum lengths (12 ``clk`` cycles in the efficiency bin and 13 in the performance bin, 4 ``hclk`` cycles
in both) are derived in the Design Specification, section Resets. Shorter pulses are outside the specification.

BIST register use
=================

The core team runs BIST through the registers as follows. A run takes about 5,390 ``clk`` cycles including the
flush that follows it.

#. Read ``STATUS`` until bits [3:0] are zero (not in reset, not initialising, flushing or running BIST).
#. Optionally write ``BIST`` with only [8:4] set, to choose a macro to inject.
#. Write ``BIST`` with [0] = 1 (and the same [8:4]). OKAY means that the run has started. ERROR means that the
   core was busy or in reset, or that a ``bist_start`` rise started a run without inject at the same edge.
#. Read ``BIST`` until DONE ([1]) is set. FAIL ([2]) and ``BIST_FAIL`` then give the result.
#. Read ``STATUS`` until FLUSH_BUSY ([2]) is clear before the block is used again.

From the chip's test controller, a rising edge on ``bist_start`` starts a run (with no inject), and ``bist_done``
rises when March C- ends, with ``bist_fail`` valid from that cycle. ``bist_done`` stays high until the next start
or core reset. ``train_ready`` rises again when the flush after the run ends.

Pin order
=========

The outline is an L of side D = 212.22 um with its upper-right quarter removed. Pins are listed in order along each
edge, with buses in ascending bit order. The top edge and the right edge carry no pins.

================================= ================================== =======================================================
Edge                              Direction of the list              Pins in order
================================= ================================== =======================================================
Left (x = 0), M4                  bottom to top                      ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
                                                                     ``bist_start``, ``bist_done``, ``bist_fail``,
                                                                     ``hclk``, ``hresetn``, ``hsel``, ``htrans``,
                                                                     ``hwrite``, ``hsize``, ``hready``, ``hreadyout``,
                                                                     ``hresp``, ``haddr``, ``hwdata``, ``hrdata``
                                                                     (lower half)
Bottom (y = 0), M5                left to right, x = 0 to D/2        ``train_ready``, ``train_valid``, ``train_taken``,
                                                                     ``train_slot``, ``train_hit``, ``train_way``,
                                                                     ``train_ota_hit``, ``train_ota_way``,
                                                                     ``train_type``, ``train_pc``, ``train_target``,
                                                                     ``train_history``; ``clk``, ``rst_n``
                                                                     (at x = D/2)
Notch vertical (x = D/2), M4      upward from the inner corner       ``fetch_valid``, ``fetch_addr``, ``fetch_history``
Notch horizontal (y = D/2), M5    rightward from the inner corner    ``pred_valid``, ``pred_lookup``, ``pred_hit``,
                                                                     ``pred_ota_hit``, ``pred_ota_lookup``,
                                                                     ``pred_ota_slot``, ``pred_ota_way``,
                                                                     ``pred_way0[i]``, ``pred_way1[i]`` for i = 0 to 1,
                                                                     ``pred_type0[i]``, ``pred_type1[i]`` for i = 0
                                                                     to 2, ``pred_offset0[i]``, ``pred_offset1[i]``
                                                                     for i = 0 to 3, ``pred_target0``,
                                                                     ``pred_target1``
================================= ================================== =======================================================

============================ ====== ================
Edge                         Pins   Length
============================ ====== ================
Left                         109    212 um
Bottom                       175    105 um used
Notch vertical               113    105 um
Notch horizontal             124    105 um
============================ ====== ================

The pins of each group are spread evenly over the stretch given, keeping clear of the corners by at least 2 um.
