===================================
Alaotra-BTB Design Specification
===================================

Alaotra-BTB is the branch target buffer and indirect target predictor of the core's fetch pipeline. It is one
flat ASAP7 block, ``alaotra_btb``, with sixteen ``fakeram_256x64`` macros and about 48,000 standard cells. One
layout serves two speed bins: the efficiency bin clocks it at 933 MHz (1.072 ns) and the performance bin at
1,066.7 MHz (937 ps). Every fetch cycle it looks up the 32-byte block at the fetch address and the block
after it, and returns a prediction for each four cycles later. It learns from trainings sent by the branch unit
and is controlled through an AHB-Lite slave on the fabric clock.

The numbers in this document are the specification's. Figures that rest on the SRAM Liberty, which is typical
only, are estimates and are marked as such. The ports, the register map and the outcome of each collision seen
at the ports are given in the Alaotra-BTB Interface Specification.

Function
========

Arrays
------

========================== ======== ============================================ =========================================
Array                      Macros   Organisation                                 Index
========================== ======== ============================================ =========================================
BTB                        8        2 banks x 4 ways x 256 sets, 2,048 entries   bank and set from the block address
Overflow target array      8        2 banks x 4 ways x 256 sets, 2,048 entries   hash of lookup 0's block and the history
(OTA)
Region table               flops    32 entries of ``target[47:36]`` and valid    5-bit pointer held in each entry
========================== ======== ============================================ =========================================

The BTB holds one entry for each known taken branch. A monomorphic indirect branch predicts from its BTB entry.
An indirect branch whose target keeps changing is promoted: its BTB entry is marked polymorphic and its targets
are kept in the OTA, tagged by the fetch block and the speculative path history. Both arrays store the lower
target bits and a pointer into the region table, which holds the upper twelve bits.

Blocks, banks and tags
----------------------

A fetch address ``A`` (``fetch_addr``) names two blocks. Lookup 0 is the block ``B0 = A[47:5]`` and lookup 1 is
``B1 = B0 + 1``. The BTB bank is block bit 0 (``A[5]``). The two blocks therefore fall in different banks, and
bank 0 is called the even bank. The set is block bits [8:1] (``A[13:6]``) of that block. The even bank's set is
therefore ``A[13:6] + A[5]`` (eight bits, wrapping) and the odd bank's set is ``A[13:6]``.

The tags and the OTA index are these folds, where ``U`` is bits [47:14] of the block's address (34 bits,
taken from ``B1`` for lookup 1, with the carry) and ``H`` is the 64-bit history:

=========================== =====================================================================================
Fold                        Definition
=========================== =====================================================================================
BTB tag (12 bits)           ``U[11:0] ^ U[23:12] ^ {2'b00, U[33:24]}``
History fold ``F9(H)``      ``H[8:0] ^ H[17:9] ^ H[26:18] ^ H[35:27] ^ H[44:36] ^ H[53:45] ^ H[62:54] ^ {8'b0, H[63]}``
OTA index ``I`` (9 bits)    ``B0[8:0] ^ F9(fetch_history)``; OTA bank ``I[0]``, OTA set ``I[8:1]``
OTA tag (12 bits)           ``btb_tag(B0) ^ H[63:52] ^ H[51:40] ^ H[39:28] ^ H[27:16] ^ H[15:4] ^ {H[3:0], 8'b0}``
=========================== =====================================================================================

Here ``btb_tag(B0)`` is the BTB tag of block ``B0``, and block arithmetic wraps at 43 bits.

A branch's offset is the index of its first half-word in its block (``pc[4:1]``). For a training, the branch's
block is ``T = train_pc[47:5]``, which gives its BTB bank, set, tag and offset as above. Its OTA index and tag are
computed as the lookup computed them, from the fetch block ``F = T - train_slot`` and ``train_history``.

Entry formats
-------------

Both arrays use the full 64-bit macro word. Parity is even: the XOR of all 64 bits of a stored word is zero. The
all-zero word is an invalid entry with correct parity, and a flush writes zero.

.. table:: BTB entry

   ======= ============= ===================================================
   Bits    Field         Meaning
   ======= ============= ===================================================
   63      valid
   62:51   tag           BTB tag of the branch's block
   50:48   type          branch type, see below
   47:44   offset        half-word offset of the branch in its block
   43:42   hysteresis    2-bit counter
   41      polymorphic   targets are predicted from the OTA
   40:36   region        pointer into the region table
   35:1    target        ``target[35:1]``
   0       parity
   ======= ============= ===================================================

.. table:: OTA entry

   ======= ============= ===================================================
   Bits    Field         Meaning
   ======= ============= ===================================================
   63      valid
   62:51   tag           OTA tag of the fetch block and history
   50      useful        cleared by aging, see Training
   49:41   zero
   40:36   region        pointer into the region table
   35:1    target        ``target[35:1]``
   0       parity
   ======= ============= ===================================================

A predicted target is ``{region[pointer], target[35:1], 1'b0}``.

.. table:: Branch types (``train_type``, ``pred_type``)

   ======== ==========================================
   Code     Type
   ======== ==========================================
   3'b000   conditional direct
   3'b001   direct jump
   3'b010   direct call
   3'b011   return
   3'b100   indirect jump
   3'b101   indirect call
   3'b11x   reserved, treated as indirect jump
   ======== ==========================================

A type is indirect when bit 2 is set.

Prediction
----------

A BTB way hits when it is valid and its tag equals the block's tag. Lookup 0 returns, among its hitting ways,
the one with the smallest offset at or above ``A[4:1]``. Lookup 1 returns the hitting way with the smallest
offset in its block. A set holds at most one valid entry for a tag and offset, and the choice is unique.
The parity of the returned way is checked in L3, and a parity error reports no hit for that lookup.

The OTA lookup hits when a valid way's tag equals the OTA tag (if several did, the lowest way would be taken) and
that way's parity is correct. On a hit, the OTA target replaces the target of the first returned branch, lookup 0
before lookup 1, whose entry is polymorphic and whose type is indirect. ``pred_ota_hit`` is set only when such a
replacement is made, and ``pred_ota_slot`` names the lookup whose target was replaced.

``CTRL.BTB_EN`` low reports each lookup without a hit and without replacement. ``CTRL.OTA_EN`` low
suppresses the replacement. Training and the arrays work the same with either enable low.

Lookup pipeline
===============

The fetch address and history are sampled at edge ``n`` (the end of L0), and the prediction is driven from edge
``n+3`` and sampled by the fetch unit at edge ``n+4``, four cycles after its fetch, one inside the five-cycle limit.

===== =========================================================================================== ===========
Stage Work                                                                                        Ends
===== =========================================================================================== ===========
L0    port registers, even bank's set (``A[13:6] + A[5]``), odd bank's set, OTA bank and set fold  edge ``n``
L1    bank arbitration, BIST mux, macro address and enables, update-buffer match on each macro's  edge ``n+1``
      own address with the forward data registered per macro, tag carry and the three tag folds   (macros
                                                                                                  capture)
L2    218 ps read, forward mux, tag compare, offset qualify, earliest-branch select, way mux, in  edge ``n+2``
      each bank's own compare logic
L3    parity check, region expansion, OTA replacement, enables, output registers                  edge ``n+3``
===== =========================================================================================== ===========

L0 holds only what the macros need at edge ``n+1``. The 34-bit tag carry and the folds are first used in L2, so
they are computed in L1. The forward data is registered in L1, so L2 adds only one 2:1 mux behind the macro.

Timing budget
-------------

The budgets below are at SS (0.63 V, 100 C) with the specification's 35 ps setup uncertainty and 5% OCV. The
flip-flop setup is taken as 33 ps, from the ASAP7 scan flip-flop (``SDFHx1``) at SS, which ranges from about 25
to 40 ps with the slews. The macro figures come from the typical-only SRAM Liberty (218 ps access, 50 ps setup)
with a 10% derate. Figures that use them are estimates.

===== ============================================= ================ =============================================
Stage Budget                                        Available at     Content and estimate
                                                    1,072 / 937 ps
===== ============================================= ================ =============================================
L0    period - 480 input delay - 33 setup - 35      524 / 389 ps     8-bit set increment and the 9-input XOR of the
                                                                     OTA index, about 250 ps in LVT (estimate)
L1    period - 35 - 55 macro setup (50 + 10%)       982 / 847 ps     arbitration, set mux, collar mux and a fanout
                                                                     to four macros, about 600 ps (estimate)
L2    period - 35 - 33 - 240 access (218 + 10%)     764 / 629 ps     forward mux 60, tag compare 220, select 150,
                                                    after the        way mux 100, so 530 ps, 557 ps with OCV. The
                                                    access           stage totals about 865 ps in RVT and about
                                                                     750 ps with LVT on the path (estimate)
L3    period - 35 - 33                              1,004 / 869 ps   parity, region mux of 32, replacement mux,
                                                                     about 400 ps (estimate)
Out   period - 430 output delay - 35                607 / 472 ps     clock insertion, clock to output and the wire
                                                                     from the output register to the pin
===== ============================================= ================ =============================================

L2 is the longest stage and is built in LVT. Its worst path runs from the far macro of each bank, across the
pair channel, to that bank's compare logic.

Training
========

Trainer
-------

Trainings arrive over ``train_valid`` and ``train_ready`` into a two-entry skid buffer. A training that is not
taken cannot change any entry and is accepted and dropped. ``train_ready`` is driven from flops: it is high
when the skid buffer has a free entry, the core is not in reset and no flush or BIST runs. A free skid entry
loads the training ports in every cycle and its valid bit decides whether the training is kept, so no input
port reaches a clock gate's enable; the flush walker's idle flag that ``train_ready`` uses has its own register,
fed from the ``rst_n`` port.

The trainer has two slots for trainings in flight. A training moves from the skid buffer into a
free slot and there issues its reads, called probes. A probe takes a lookup's place in L1 and L2 and is
forwarded from the update buffer like a lookup. A training accepted at edge ``a`` is in a slot from cycle
``a+2``, and a slot whose training pushes in cycle ``x`` takes its next training for cycle ``x+2``.

================================================= ===================== =====================
Taken training                                    BTB probe             OTA probe
================================================= ===================== =====================
indirect type with ``train_ota_hit`` = 1          no                    no
indirect type with ``train_ota_hit`` = 0          yes                   yes
any other type                                    yes                   no
================================================= ===================== =====================

A training with an OTA hit needs no read, because the OTA entry holds nothing that the training does not give.
It issues in its first eligible cycle as if a probe had been granted.

Issue rules:

* A training issues only when the update buffer has two free entries beyond the two reserved by the other
  training, if that one has issued and not yet pushed. From its first issue until its push, a training reserves
  two entries, so a promotion's two pushes always fit.
* A training whose BTB set or OTA set (bank and set) equals that of an older training still in flight waits
  until the older one has pushed. Both sets are compared for all trainings.
* In each cycle probes are issued for one training only: the older one, unless it has nothing left to issue.
* A training's BTB probe and OTA probe are granted by their banks. They issue in the same cycle when both
  are granted, otherwise each in the cycle that grants it.
* A training's bank-wait count runs from its first cycle in a slot until its last probe issues. It counts cycles
  held by a set conflict, by credit or by a bank alike, and the training's first probe does not restart it.

The training's entries are pushed at the end of the second cycle after its last probe (probe in L1 at ``P``, L2
at ``P+1``, policy and push at ``P+2``). A same-set training waiting behind it can therefore probe at ``P+3`` and
sees the push through forwarding. Because issue favours the older training, trainings push in the order in which
they were accepted, at most one training per cycle. The effect of the trainer on the arrays, the region table and
the replacement pointers is that of applying the trainings one at a time in acceptance order.

``train_hit`` and ``train_way`` are hints that the policy does not use.

Policy
------

A BTB match is a way that is valid, has correct parity and has the training's tag and offset. A way with a parity
error counts as invalid. The target is equal when ``train_target[47:1]`` equals the entry's
``{region[pointer], target[35:1]}``. Rules are taken in order, and the first that applies decides.

==== ========================================================= ============================================ ==================
Rule Case                                                      BTB                                          OTA
==== ========================================================= ============================================ ==================
1    not taken                                                 none (dropped at the port)                   none
2    indirect, ``train_ota_hit`` = 1                           none                                         rewrite
3    no match                                                  allocate                                     none
4a   match, entry polymorphic, training indirect, target       hysteresis + 1 below 3; a training that      none
     equal                                                     finds it at 3 clears polymorphic (demotion)
                                                               and keeps 3
4b   match, entry polymorphic, training indirect, target       target replaced, hysteresis 0                allocate
     differs
5a   match, other, target equal                                hysteresis + 1, saturating at 3; not         none
                                                               written when already 3
5b   match, other, target differs, training not indirect       target replaced, hysteresis 1                none
5c   match, other, target differs, training indirect,          target replaced, hysteresis - 1              none
     hysteresis above 0
5d   match, other, target differs, training indirect,          polymorphic set, target replaced,            allocate
     hysteresis 0                                              hysteresis 0 (promotion)
==== ========================================================= ============================================ ==================

An updated entry keeps its type, offset and polymorphic flag except where the rule changes them. A replaced
target also takes the region pointer of ``train_target[47:36]``.

Branches are demoted through the OTA's aging useful bit and rule 4a together. A promoted branch whose OTA
entries lose their useful bit to aging and are replaced predicts from its BTB entry again, and rule 4a clears its
polymorphic flag once its trainings confirm that target.

BTB allocation writes the lowest invalid way of the set, else the way at the bank's round-robin pointer. Each
BTB bank has one 2-bit pointer, which advances by one on each allocation in that bank. The new entry has valid
set, the tag, ``train_type``, the offset ``train_pc[4:1]``, hysteresis 1, polymorphic clear, the region pointer
and ``train_target[35:1]``.

OTA rewrite (rule 2) writes the entry at ``train_ota_way`` of the training's OTA set with valid, the OTA tag,
useful set, the region pointer and the target. Without a read the trainer cannot tell a right OTA prediction
from a wrong one. The entry ends with the confirmed target and useful set.

OTA allocation (rules 4b and 5d) uses the OTA probe:

#. The lowest valid way with correct parity that already holds the training's OTA tag is rewritten.
#. Else the lowest way that is invalid (or has a parity error) or has useful clear is written.
#. Else every way is valid and useful. The way at the OTA bank's aging pointer is rewritten with useful
   clear, the pointer moves to the way after it, and nothing is allocated.

An allocated OTA entry has valid set, the OTA tag, useful clear, the region pointer and the target. Each OTA bank
has one 2-bit aging pointer, which moves only when it ages a way.

Region table
------------

The region table is matched and written in the push cycle of each training that writes a new target (rules 2,
3, 4b, 5b, 5c and 5d). ``train_target[47:36]`` is compared with the valid entries. On a miss, the lowest invalid
entry is allocated, else the entry at the table's 5-bit round-robin pointer, which then advances. Replacing an
entry makes older BTB and OTA entries that point to it predict a wrong upper target. That is a mispredict and not
an error. Each entry covers a 64 GB region of targets, so a replacement needs trained targets in more than 32
regions since the last flush.

Update buffer
=============

Each allocation, target change, promotion, demotion and aging is a push into the update buffer, which writes the
macros when their banks are idle. It holds ``UB_DEPTH`` entries (default 16, legal 8 to 24), each with array, bank,
way, set and the 64-bit word. At most one BTB push and one OTA push are made in one cycle, both from one training.

Push
   A push to a location (array, bank, way, set) that is already pending overwrites that entry's word and keeps
   its age. Otherwise it takes a free entry and is the youngest, with a BTB push older than an OTA push of the
   same cycle. A push never merges into an entry that drains in the same cycle: it takes a new entry, and the
   drained word reaches the macro first. At most one entry per location is therefore pending at the start of
   a cycle.

   The two free entries that a BTB and an OTA push would take load their push's word in every push cycle, whether
   or not the push allocates them, since a free entry's word is never read. Only the rewrite of a pending entry
   waits for the training decision, so the late decision gates enables and valid bits, not the word's select.

Credit
   A training issues only with two free entries beyond those reserved for the training ahead (see Trainer). The
   buffer cannot be full when a push arrives.

Drain
   Each of the four banks (BTB 0 and 1, OTA 0 and 1) can take one drain a cycle: the oldest entry pending for that
   bank, written in a cycle in which bank arbitration grants it. Up to four entries leave the buffer in one cycle.

Forwarding
   Each macro read, lookup or probe, is forwarded. In L1 each of the sixteen macros compares its set against
   the pending entries of its array, bank and way, and registers the matching word and a hit bit. The match is
   one-hot because a location has at most one entry. In L2 the registered word replaces the macro's read data
   where the hit bit is set. A read therefore sees all pushes made before its L1 cycle. A push made in the read's
   L1 cycle is not seen, and the read returns the location's previous content.

A drain does not change what a read sees: before the drain the word is forwarded, and after it the macro holds it.
A read and a drain of one bank cannot share a cycle, because a bank takes one operation a cycle.

Each entry's registers are on a clock gate of their own. The gate opens in a push cycle for every entry that a
push can write, that is every valid entry and the two free entries that a BTB and an OTA push would take, so its
enable comes from registers alone. The push's write decision selects new or old data at the entry's flops.

Bank arbitration
================

Each bank takes one operation a cycle: a lookup read, a probe read, a drain, a flush write or a BIST operation.
A lookup that loses its bank is displaced and reported with ``pred_lookup[k]`` (or ``pred_ota_lookup``) low.

======== ============================================== ==============================================
Priority BTB bank                                       OTA bank
======== ============================================== ==============================================
1        flush or BIST                                  flush or BIST
2        a probe that has waited two cycles             a probe that has waited 32 cycles
3        a drain that has waited two cycles             a drain that has waited 32 cycles
4        lookup 0                                       the OTA lookup
5        a probe                                        a probe
6        a drain                                        a drain
7        lookup 1
======== ============================================== ==============================================

Two-cycle rule
   A probe or drain normally displaces only lookup 1, but once it has waited two cycles it displaces lookup 0.
   Either way it costs one bank-cycle. With ``fetch_addr[5]`` fixed, as in sequential fetch at 64 bytes a
   cycle, lookup 0 stays on one bank, and this rule is what lets probes and drains of that bank issue.

32-cycle rule
   The OTA lookup keeps its bank, and probes and drains use the other bank. A probe or drain that has waited 32
   cycles takes the lookup's bank. This happens only where the OTA index stays on one bank for 32 cycles, as in a
   one-block loop with a settled history.

Shared OTA read
   An OTA probe whose bank and set equal those of the OTA lookup in its L1 cycle takes that lookup's forwarded
   read and needs no bank for itself. In a one-block loop the training's OTA set is the lookup's, and its probe
   issues at once.

Wait counts
   A probe's wait is its training's bank-wait count (see Trainer), which also runs while the training is held
   behind an older training of the same set. The training therefore wins its bank in the first cycle after the
   older one's push. A drain's wait counts consecutive cycles in which its bank has a pending entry and no drain
   is granted, and restarts at zero with each drained entry.

When both a probe and a drain have waited past their limit, the probe goes first. Among probes for one bank, the
older training goes first. Nothing starves: probes are limited by the two trainer slots, and drains by the
credit, which stops issue when the buffer fills.

Throughput
==========

Block lookups
   At one training every four cycles, the BTB offers eight bank-cycles in four cycles. A training uses one of them
   for its probe (none when it is not taken or has an OTA hit) and at most one for its write, since it pushes at
   most one BTB entry and a later push to the same location replaces it in the buffer. Each probe or drain
   displaces one lookup, and at least six of eight block lookups are performed: 1.5 a cycle. Where
   trainings carry no write, as in a loop whose branch is settled, 1.75 a cycle are performed.

Indirect lookups
   The OTA lookup is displaced only by flush and BIST (which report it as performed) and by the 32-cycle rule. The
   requirement's exception for an update that takes a bank covers the OTA lookup, because the macros are
   single-port and an OTA write to the bank that the lookup holds must take one of its cycles, and it bounds such
   updates at one bank-cycle in four. The 32-cycle rule displaces far fewer. In a workload whose OTA bank changes
   at least once every 32 cycles, all OTA lookups are performed: 1.0 a cycle. In ten two-block loops that hold one
   OTA bank (``make sim-rate``, commit ``a472e3c``), 0.922 to 0.962 OTA lookups a cycle were performed.

Trainings
   A BTB probe waits at most two cycles for its bank. An OTA probe issues at once on the bank that the OTA lookup
   leaves free or on the lookup's set, and otherwise within 32 cycles. With buffer room, a training therefore
   holds its slot for at most five cycles (two of waiting, then probe, L2 and push) outside the 32-cycle case. A
   slot freed by a push in cycle ``x`` takes its next training for cycle ``x+2``, so a slot turns over in at most
   six cycles, and the two slots retire at least one training every three cycles, 0.33 a cycle. Buffer credit can hold a probe
   longer: in the pipeline model at a buffer of two, a probe waited up to eight cycles in its slot, and the
   two-cycle figure holds only while the buffer has room for the training's pushes. Trainings of one set are serialized, but a training held
   behind an older one has counted its wait meanwhile and probes three cycles after the older one's probe
   (``P+3``), one every three cycles. Either way the trainer keeps up with one training every four cycles, and
   0.25 trainings a cycle are accepted, except in loops that hold one OTA bank while the path history settles
   (below), where the requirement is missed.

The testbench measures these rates in its workload run, over whole periods of the offered training rate after the
initialisation flush, and prints them as figures:

=============================== =================================================================== ==========
Figure                          Definition                                                          Goal
=============================== =================================================================== ==========
``lookups_per_cycle``           block lookups performed (``pred_lookup`` bits) per fetch            at least 1.5
``indirect_per_cycle``          OTA lookups performed (``pred_ota_lookup``) per fetch               at least 1.0
``trainings_per_cycle``         trainings accepted per cycle, offered one every four cycles         at least 0.25
``prediction_latency_cycles``   edges from the edge that samples a fetch to the edge at which the   at most 5
                                fetch unit samples its prediction (4 by construction)
``bist_cycles``                 see BIST                                                            at most 5,999
=============================== =================================================================== ==========

The one-block loop is the hard case, because lookup 0 and the OTA lookup stay on one bank and all trainings hit
the same sets.

* Direct branch: the first training's probe waits two cycles for lookup 0's bank. Each later training is held
  behind the previous one and counts its wait meanwhile. It probes at ``P+3``, one training every three
  cycles.
* Indirect branch without an OTA hit: the OTA probe shares the lookup's read in its first cycle, and the BTB probe
  is aged by then. Both issue together at ``P+3``, again one every three cycles. Without the shared read each
  OTA probe would wait 32 cycles (about 0.03 trainings a cycle).
* Indirect branch with an OTA hit: no probe, and the OTA push drains into the lookup's bank after 32 cycles at
  most. Pushes to one location coalesce, and the buffer holds at most four OTA entries for that set.
* A loop entered while its path history still settles: trainings sent in that window probe OTA sets on the
  lookup's bank but not on its set, so each waits for the 32-cycle rule, and every later training of the same
  BTB or OTA set waits behind it. Between such waits the trainer takes the queued trainings one every three or
  four cycles, which works off little of the backlog while new ones arrive every four cycles.

The last case misses the required 0.25 trainings a cycle. The rate bench (``make sim-rate``, commit
``a472e3c``) runs ten two-block loops of 1,200 cycles, entered one after another. Each alternates every cycle
between two blocks whose OTA indices lie in two sets of one bank, the same bank for all ten loops, and for the
first 64 iterations of each loop the history still changes, so the index stays on that bank but falls on other
sets of it. One indirect training (slot 0, alternating target, ``train_ota_hit`` from the prediction) is offered
every four cycles. Over cycles 600 to 12,000, in both speed bins and at ``UB_DEPTH`` 8, 16 and 24:

=============================================== ==================== ========== ============== ===================
Branch unit                                     Trainings per cycle  Dropped    Backlog at end OTA lookups per cycle
=============================================== ==================== ========== ============== ===================
holds each offer until it is accepted           0.062 to 0.081       none       2,038 to 2,261 0.922 to 0.923
drops a new offer while its queue of 2 is full  0.214                14.5%      none           0.962
=============================================== ==================== ========== ============== ===================

With the two OTA indices of each loop in different banks the same bench accepts 0.250 trainings a cycle. The
32-cycle rule takes far less than the one bank-cycle in four that the requirement lets an update take from the
lookups. A rule that uses that share has not been designed or tried.

Flush
=====

The flush walker writes zero to one set of all sixteen macros in each cycle, set 0 to set 255, in 256 cycles. It
clears the update buffer, the trainer, the region table and the replacement pointers when it starts. It runs
after each core reset (the initialisation flush), after each BIST run and on an AHB flush command. While it
runs, ``train_ready`` is low and each lookup is reported as performed and missing. ``init_busy`` and
``flush_busy`` each come from a register of their own, since the AHB slave reads them through a synchronizer
where a glitch from a gate joining two registers could be caught.

BIST
====

The BIST controller runs March C- on all sixteen macros in parallel, first with a solid background and then with
a checkerboard one. March C- takes 10 operations a word: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0);
up(r0). One operation is made each cycle.

=============== ======================================================================
Background      Word written as 0 at address ``a`` (1 is its complement)
=============== ======================================================================
solid           ``64'h0``
checkerboard    ``64'h5555_5555_5555_5555`` for even ``a``, ``64'hAAAA_AAAA_AAAA_AAAA`` for odd ``a``
=============== ======================================================================

Each macro has a collar beside it, with a 2:1 mux on each macro input (select ``bist_select_q``), the
background generator and a pipelined comparator that sets a sticky fail bit. The controller broadcasts one
operation to all collars. A run is started by an AHB BIST command or by a rising edge on ``bist_start``, and a
start while the core is busy is ignored (pin) or refused (command). At the start the trainer and the update buffer
are cleared. When March C- ends, ``bist_done`` rises, the sixteen fail bits show the result, and a flush clears
the arrays. Inject (see the Interface Specification) inverts one macro's expected data to prove its fail path and
applies only to runs started by the AHB command.

The cycle count is taken from the first clock edge that samples ``bist_start`` high to the first edge that samples
``train_ready`` high after the following flush.

=============================================================== =======
Step                                                            Cycles
=============================================================== =======
``bist_start`` synchronizer, two stages                         2
start: BIST select set, ``bist_done`` cleared                   1
March C-: 2 backgrounds x 10 operations x 256 words             5,120
last read: collar input register, read, two compare stages      4
fail bits captured                                              1
``bist_done`` and DONE registered, BIST select released         4
flush start                                                     1
flush                                                           256
**Total**                                                       **5,389**
=============================================================== =======

The run with its flush takes 5,389 cycles, under the specification's 6,000 with 611 cycles to spare.
The bench reports it as ``FIGURE bist_cycles``. The fail bits are final four core cycles (4.3 ns) before done
rises. Two synchronized bits can be seen out of order only within one ``hclk`` period plus the crossing delay
(3.6 ns). An AHB read that shows DONE therefore also shows the run's final fail bits.

Resets
======

Both resets are synchronous to their clocks, and the clocks run during reset. Each is registered once at its
port (``core_reset_q`` and ``hreset_q``, active high) and reaches the control flops of its domain as a
synchronous reset. Only control state is reset (valids, pointers, counters, state machines). Data registers and
macro contents are not. No port accepts a transfer while its logic is in reset, and a transfer in the first cycle
after a reset ends is accepted.

Core reset alone (``rst_n``)
   Clears the pipeline, the update buffer, the trainer, the region table's valid bits, the replacement pointers,
   the BIST controller and the flush walker. The initialisation flush then runs, with ``train_ready`` low until
   it ends. The AHB registers keep their values.

AHB reset alone (``hresetn``)
   Returns the registers to their defaults (both predictors enabled, inject off) and leaves the core running.

Each domain learns of the other's reset through a two-stage synchronized reset flag, and each side of a command
handshake abandons it when it sees the other's flag. The minimum lengths come from what each reset must clear.

Core reset
   The core reset flag crosses into ``hclk`` within one core period (the crossing limit). The two-stage
   synchronizer shows it within three ``hclk`` periods (7.5 ns), the worst case being a first sample that
   resolves to the old value. The AHB side then drops its command request at the next ``hclk`` edge (2.5 ns),
   and the request's fall reaches the core's synchronizer within another core period. That is 12.14 ns or 11.3
   periods at 1.072 ns, and 11.87 ns or 12.7 periods at 937 ps. A request pending at the reset is then gone
   before the core leaves reset and cannot be taken for a new command. The pipeline itself is cleared by one
   edge. **rst_n must be held low for at least 12 clk cycles in the efficiency bin and 13 in the performance
   bin.**

AHB reset
   The AHB reset flag crosses into ``clk`` within one core period and is shown within three core periods. The
   core side drops its acknowledge at the next core edge, and the fall reaches the AHB side's synchronizer
   within another core period, six core periods in all: 6.43 ns or 2.6 ``hclk`` periods at 1.072 ns, and
   5.62 ns or 2.2 at 937 ps. The AHB registers are cleared by one edge. **hresetn must be held low for at least
   4 hclk cycles** in both bins, which leaves more than one period to spare.

Clock-domain crossings
======================

Each crossing goes through ``sync_2ff`` or ``cdc_handshake``. Crossing paths, like the path from
``bist_start`` to its synchronizer, are held within one core period.

================================== ========= ========= ===========================================================
Signal                             From      To        Scheme
================================== ========= ========= ===========================================================
core reset flag                    clk       hclk      ``sync_2ff``
AHB reset flag                     hclk      clk       ``sync_2ff``
flush and BIST command, with the   hclk      clk       ``cdc_handshake``, four-phase request and acknowledge; the
BIST inject fields                                     fields are held with the request and sampled with it
command acknowledge and accepted   clk       hclk      ``cdc_handshake``
``CTRL.BTB_EN``, ``CTRL.OTA_EN``   hclk      clk       ``sync_2ff``, quasi-static, each bit on its own
init, flush and BIST busy, BIST    clk       hclk      ``sync_2ff``, live status; the fail bits are final four
done, fail and the 16 fail bits                        cycles before done rises (see BIST)
``bist_start``                     pin       clk       ``sync_2ff``, then a rising-edge detect
================================== ========= ========= ===========================================================

Clocks and modes
================

========== ================= =========== ===========================================================
Clock      Period            Source      Domain
========== ================= =========== ===========================================================
``clk``    1.072 ns, 937 ps  port        arrays, pipeline, trainer, update buffer, BIST, flush
``hclk``   2.5 ns            port        AHB-Lite slave and its registers, asynchronous to ``clk``
========== ================= =========== ===========================================================

The core clock's period is 1.072 ns in the efficiency bin and 937 ps in the performance bin. The constraints
take it from ``CORE_PERIOD_PS``, which has no default, and every bound derived from it (the crossings, the
``bist_start`` path and the scan enable's ten-cycle window) follows it.

========== ========================================== ==============================================================
Mode       Clocks                                     Case analysis
========== ========================================== ==============================================================
func       clk 1.072 ns, hclk 2.5 ns                  ``test_mode`` = 0, ``scan_en`` = 0; ``bist_select_q`` free, so
                                                      its own path and both inputs of every collar mux are timed
bist       clk 1.072 ns, hclk 2.5 ns                  ``test_mode`` = 0, ``scan_en`` = 0, ``bist_select_q`` = 1
shift      clk and hclk 10 ns, one waveform           ``test_mode`` = 1, ``scan_en`` = 1
========== ========================================== ==============================================================

Uncertainty is 35 ps for setup and 8 ps for hold in every mode, with 5% OCV. Setup is timed at SS (0.63 V,
100 C) and hold at SS and FF. The SRAM arcs carry a 10% derate. Paths between ``clk`` and ``hclk`` have a
maximum delay of one core period, ignoring clock latency. In ``func`` and ``bist`` they have no hold check, since
the clocks are asynchronous there. In ``shift`` both clocks come from one waveform and every crossing is held to
hold at the common edge, so the flow's constraints keep that check and every hold repair covers it. The two
clocks are not declared as a clock group.

Timing closure
==============

Each stage repairs against the SS and FF corners with the parasitics it can see. The wire estimates of
placement and global route use resistance and capacitance fitted layer by layer to the extraction of a routed
build of this block (run ``parasitics_calibration``): long nets on M4, M6 and M7 extract 11 to 25% above the
platform's capacitance. The fit leaves a spread of about 20 ps between a path's estimate and its extracted
slack, so setup repair at global route aims 20 ps past zero. Hold repair after the tree and at global route
aims 5 ps past zero, above the 8 ps hold uncertainty: on run ``full_pass_5`` the global-route estimate at FF
read the endpoints under 20 ps 0.8 ps better than the extraction on average (90th percentile 3.2 ps, worst
15 ps), so about 1% of the repaired endpoints reach the ECO (``runs/hold_margin.rst``). Hold repair may use
the kit's hold buffers (``HB*xp67``, LVT and RVT), which the platform bars with its other fractional drives
and which give two to three times a ``BUFx2``'s delay at FF for about the same area. Every session that repairs with a propagated tree reads the parasitics before the constraints,
because the port budgets take their reference register from the clock arrivals that the constraints see when
they are read.

On the routed database the ECO repairs setup 15 ps and hold 2 ps past zero on the extracted parasitics and
reroutes only the nets of what it changed. A last stage swaps threshold flavours on paths within 5 ps of a
setup miss, which needs no new wires. The RVT XOR and XNOR cells are not used, because their FF library
carries an arc that the flow's two-corner sessions drop and that sign-off, one corner a session, times.

Scan
====

Scan has eight chains, stitched by location after placement, whose lengths are within 5% of each other (the
longest at most 5% above the shortest). Once the clock tree is built, each chain keeps its registers, its
first net and its last register, and the registers between are reordered leaf by leaf: those on one leaf
net of the tree follow each other, and the leaves are taken in the order of their mean position along the
placed chain. A link inside one leaf shares its clock path up to the leaf and needs no hold buffer. Chain 7 holds ``clk`` flops first, then a ``DLLx1`` lockup latch
clocked by ``clk``, then the ``hclk`` flops. No chain ends on the first stage of a synchronizer. Clock gates are ICG
cells behind the ``clock_gate`` wrapper, and their SE pin is driven by ``test_mode``. The macros are outside the
chains. Cells are LVT by default, SLVT only where a path needs it (at most 35% of cells) and RVT where slack
allows.

Floorplan
=========

The die is an L: a square of side D with its upper-right D/2 x D/2 quarter removed for the fetch block's tag
arrays. Die and core area are the same six-vertex outline.

D comes from 53% utilization of the L's area (3D\ :sup:`2`/4) by cells and macros:

=============================================== ==================
Item                                            Area
=============================================== ==================
16 macros of 16.72 x 42.0 um                    11,236 um\ :sup:`2`
48,000 cells at 0.13 um\ :sup:`2` (estimate)    6,240 um\ :sup:`2`
Total                                           17,476 um\ :sup:`2`
L area at 53%                                   32,973 um\ :sup:`2`
D = sqrt(4/3 x 32,973)                          209.7 um
=============================================== ==================

The average cell area is estimated from the ASAP7 libraries: about 7,000 scan flip-flops (``SDFHx1``, 0.365
um\ :sup:`2`) and 41,000 gates averaging about 0.09 um\ :sup:`2` (``NAND2xp5`` 0.058, ``AO22x1`` 0.131,
``XOR2xp5`` 0.131, ``BUFx2`` 0.073 um\ :sup:`2`). **D is 210 um** by this estimate. The floorplan checks the utilization
against the synthesized area and D is resized when it is off by more than 2%. At RTL freeze the netlist holds
6,160 um\ :sup:`2` of cells after the scan swap (49,642 cells from synthesis), which gave 54.3% at D = 209.52
um, so D was set to 212.22 um, a multiple of the 0.27 um row height, for 53.0%.

Fixed outline
   The outline is fixed at RTL freeze: a six-vertex L with vertices (0, 0), (212.22, 0), (212.22, 106.11),
   (106.11, 106.11), (106.11, 212.22) and (0, 212.22) um. Its bounding box is 212.22 x 212.22 um (45,037
   um\ :sup:`2`) and the L's area is 33,778 um\ :sup:`2`. The core is the same L drawn 1.08 um inside.

::

    D +-------------+
      | OTA bank 0  |
      | BTB even    |<- fetch_* on the notch's vertical edge
  D/2 |             +-------------+<- pred_* on the notch's horizontal edge
      | AHB  UB and   BTB  OTA    |
      | BIST trainer  odd  bank 1 |
    0 +--train_*--clk-------------+
      0            D/2            D

Macros
   Each arm holds eight macros: the BTB bank nearest the inner corner and the OTA bank at the far end. Each bank
   is two pin-facing pairs. Macros stand upright (R0 and MY, pins on M4 along one long side), and a pair's two
   macros face a shared channel of 10 um that holds their collars and the bank's compare logic. A pair is
   43.4 um wide and 42.0 um tall. The upper arm (x 0 to 105 um, y 105 to 210 um) takes its two pairs side by
   side in each of two rows, 86.9 um of the 97 um beside the port band. The right arm (x 105 to 210 um, y 0 to
   105 um) stacks its two pairs in each of two columns, 84 um of the 97 um below the port band.

Logic
   The lower-left quadrant holds the update buffer and forward logic nearest the inner corner, the trainer above
   the training pins, and the AHB, BIST and crossing logic by the left edge. A band of at least 8 um along each
   notch edge holds the port registers.

Pins
   Pins on the left edge and the notch's vertical edge are on M4, and pins on the bottom edge and the notch's
   horizontal edge on M5. The pin order along each edge is given in the Interface Specification. The top edge
   and the right edge carry no pins.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps at the core grid's pitch, with
macro grids from the macros' M4 pins to M5. Each macro is taken at 3 mW, all sixteen active, and the static drop
must stay within 2% on VDD and on VSS. A macro draws 3 mW over 702 um\ :sup:`2`, and each arm carries about 24 mW
over 11,000 um\ :sup:`2`, about 2.2 W/mm\ :sup:`2` from the macros alone. That leaves no margin at stock strap
widths: M8 is doubled over the upper arm, from its lower edge to the core's upper edge (an extra VDD and VSS
pair midway between each two stock pairs, five in all), and M9 carries two VSS and VDD pairs every 25 um over the
whole die.

The core grid is taken as fed from flip-chip bumps 50 um apart for each rail, with 16 um pads, and the feed
points lie on the M9 straps under each pad across its width. The bumps of both rails form a checkerboard of 25 um
centred on the die, and one M9 pair (VSS 3 um left of a column of pads, VDD 3 um right) runs under every column,
so every pad has a strap of its own rail beneath it. With M9 at the core grid's 21.6 um pitch, the VDD pads of
the upper arm's right strip fell between VDD straps and fed nothing, and the drop there reached 2.44% (run
``full_pass_1``). This bump pitch is an assumption, to be confirmed at integration.

RTL freeze
==========

The RTL is frozen at commit ``8a5bea1``, whose placed setup slack at SS is +0.8 ps with ideal clocks (an
estimate on the typical-only SRAM model). The outline above is fixed with it. From the freeze on, coverage runs
in CI beside the bench and the mutant check, and every later change to ``rtl/`` names its reason, a report, a
review finding or a failing test, in its commit.

Units
=====

The cell counts below are the plan's estimates at ``UB_DEPTH`` 16, with forwarding on all sixteen macros, beside
the counts of a synthesis that keeps the module boundaries (ORFS at the slow corner, LVT and RVT, RTL of commit
``fbc31df``). The buffer depth is the sizing parameter, set at the first synthesis to come nearest 48,000 cells.
The flat synthesis that the flow uses, which optimizes across the boundaries, gives 47,448 cells at ``UB_DEPTH``
16, so the depth stays at 16. With the update buffer's data select at the entry flops and the RVT XOR and XNOR
cells barred, it gives 52,229 cells (sign-off's count, run ``full_pass_4``), against 49,352 in run
``full_pass_2``.

========================================= ============================================= ============ ===============
Module                                    Contents                                      Estimate     Synthesized
========================================= ============================================= ============ ===============
``alaotra_btb``                           top, instances only                           0            12
``btb_index``                             L0 registers, increment, folds                1,500        528
``btb_bank_arbiter``                      per-bank arbitration, wait counters           800          760
``btb_update_buffer``                     entries, coalescing push, drain select        5,000        11,932
``btb_forward``                           match and forward data for 16 macro reads     29,000       26,529
``btb_compare`` (x2), ``ota_compare``     L2 compare and select                         5,000        6,493
``btb_region_table``                      32 entries, three read ports, match           2,500        4,480
``btb_predict``                           L3 and output registers                       2,000        762
``btb_trainer``                           skid buffer, slots, policy                    4,000        3,486
``btb_flush``                             walker                                        200          63
``mbist_controller``, ``mbist_collar``    March C- engine, muxes, comparators           4,500        4,098
(x16)
``btb_ahb_slave``, ``cdc_handshake``      AHB-Lite slave, registers, crossings          1,000        270
``sync_2ff``, ``clock_gate``,             wrappers                                      300          187
``sram_256x64``
**Total**                                                                               **55,800**   **59,600**
========================================= ============================================= ============ ===============

The update buffer is larger than planned because each entry's data select, location and age are computed from
registered state, so that the late training decision only gates enables (the 1.072 ns budget of the trainer's
third stage).

Protocol models
===============

The update path (training, probe, push, drain and flush, and the L0 to L3 pipeline with the trainer and the
update buffer) is model-checked before its RTL. The models, what they check and what they leave out are described
in the Protocol Models document.
