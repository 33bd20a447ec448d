Protocol models
===============

Two Murphi models check the update path of the branch target buffer before its RTL is written. Both run
under rumur (Debian package ``rumur``) through ``make -f mk/model.mk model``, which translates each model to C, compiles it
with ``cc -O2 -mcx16`` and runs it with four threads. A run fails when the verifier reports an error, exits
with a non-zero status, gives no result within 300 seconds or does not print "No error found". Data is
abstract in both models. A word holds a valid bit and a one-bit tag, and neither model holds a target.

Update protocol model
---------------------

``model/update_protocol.m`` holds the messages of the update path: a training arriving at the trainer, a probe
that reads a set through the update buffer forward, a push into the buffer, a drain that writes a buffer entry
into its macro, and a flush. The BTB has one bank, two sets and two ways. The OTA has one set of two ways. The
buffer has two entries and two trainings can be in flight. Messages interleave freely, which includes every
order the pipeline allows, and a BTB probe and an OTA probe that follow each other with nothing between them
stand for the two probes of one cycle. A drain writes its macro and frees its entry in two steps, so that a
push can arrive between them. A flush clears the buffer, the trainer and both arrays in one step, from any
state.

Every training is indirect, with or without an OTA hit. A training with an OTA miss probes both arrays. What
the policy makes of a BTB match is chosen when the training arrives, and stands for the target, the hysteresis
and the polymorphic flag: the entry is left alone, it is rewritten (a target change or a demotion), or it is
rewritten and the OTA allocates (a promotion or a polymorphic target change). A BTB miss allocates. A training
with an OTA hit rewrites its way with the useful bit set and reads nothing. The OTA tag equals the BTB tag,
because path history is not modelled. Since the OTA has one set, a younger training always waits for the older
one's push. Sets, tags and buffer entries are scalarsets, so symmetric states are explored once.

A drain that races a push to the same location cannot happen at a buffer of two, because the credit rule lets
a training issue only into an empty buffer while no other training holds a reservation. The make run therefore
also runs the model with a buffer of three and one BTB set, where a training can issue while an entry for its
location is pending and that entry can start to drain before the push.

Lookup pipeline model
---------------------

``model/lookup_pipeline.m`` steps one BTB bank cycle by cycle, with two sets, two ways, a buffer of two and two
trainings in flight. Each cycle takes an input lookup (lookup 0 or lookup 1), an optional training and, for an
allocation into a full set, a victim way. Lookup 0 can be the input in every cycle, which is the case of
sequential fetch with ``fetch_addr[5]`` fixed. The bank is granted in this order: a probe that has waited two
cycles, a drain that has waited two cycles, lookup 0, a probe, a drain of the oldest entry, lookup 1. A probe is
granted in its L1 cycle P, passes L2 and L3 and pushes at the edge that ends P+2. A drain writes its macro and frees its entry at the
edge that ends its cycle. A push at that edge to the drained location takes a new entry.

A training is settled (a BTB match writes nothing), a change (a match is rewritten) or a promotion (a match is
rewritten and the OTA allocates, two pushes). A miss allocates in the BTB. The OTA has one set of two ways on
the bank that the OTA lookup leaves free. Its probe shares the lookup's read and issues with the BTB probe, and
that bank takes one drain every cycle. Probes issue for the older training first. A training waits while its
BTB set, or for two promotions the OTA set, matches an older training in flight, and it issues only with two
free entries beyond the two reserved by an older training between probe and push.

A lookup is checked in its L1 cycle against the reference content, which is the array overlaid by every push
made before that cycle. Every set is checked, which stands for a lookup of either set. The OTA lookup is
checked in every cycle.

Wait counts follow the specification. A training's count runs from its first cycle in a slot until its probe,
whatever holds it (an older same-set training, credit or the bank). The drain count runs while the bank has a
pending entry and no drain is granted, and restarts at zero with each drained entry. A request whose count would
pass the bound (eight cycles) is an error.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - at most one pending entry per location (a draining entry excluded), so every forward match is one-hot
   * - data
     - the array overlaid by the pending entries holds the newest value pushed to each location, in every
       state and at every probe and lookup
   * - order
     - trainings push in the order in which they were accepted
   * - duplicates
     - never two valid BTB ways with one tag in a set. The OTA may hold one tag in two ways after an OTA-hit
       rewrite. An OTA allocation rewrites the lowest way that already holds the tag, the way that the OTA
       compare selects, and never adds a copy.
       The pipeline model has no OTA-hit rewrite and checks that the OTA never holds a tag twice.
   * - room
     - a push always finds its entry
   * - deadlock
     - wherever a training is in flight or an entry is pending, some probe, issue, push or drain is enabled
       (the pipeline model: some training is in the pipeline or may probe, or an entry is pending, so a cycle
       with lookup 1 grants it)
   * - waiting
     - update protocol: a training sees no push ahead of its own except the older training's. Lookup pipeline:
       no probe or drain waits more than eight cycles for its bank.

The deadlock check is an invariant on each state instead of a liveness pass, because rumur's liveness check is
slow and, under a depth bound, fails on the states at the bound.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Run
     - States
     - Rules fired
     - Time
     - Threads
     - Result
   * - update protocol, buffer of two
     - ``make -f mk/model.mk model``
     - 1,704,936
     - 5,314,907
     - 55 s
     - 4
     - No error found
   * - update protocol, buffer of three, one set
     - ``make -f mk/model.mk model``
     - 506,046
     - 1,866,191
     - 13 s
     - 4
     - No error found
   * - lookup pipeline, wait bound 8
     - ``make -f mk/model.mk model``
     - 1,073,437
     - 4,166,642
     - 83 s
     - 4
     - No error found
   * - lookup pipeline, wait bound 9
     - verifier run of a copy
     - 1,073,437
     - 4,166,642
     - 175 s
     - 2
     - No error found
   * - lookup pipeline, wait bound 7
     - verifier run of a copy, stopped at the first error
     - 60,127
     - 167,330
     - 8 s
     - 2
     - request waited past the bound, see Starvation bound

The whole ``make -f mk/model.mk model`` run, from translation to the last result, took 169 s of wall time.

The run was seen to fail on broken rules in scratch copies of the models, and ``make`` stopped with an error
each time. With a push allowed to merge into the entry that is draining, the update protocol model with a
buffer of three reports the invariant "newest value visible" failed after eight steps. Two OTA-hit trainings
rewrite one way, the second push merges into the first one's entry while it drains, and the drain frees the
entry with the newer word in it. The same broken rule passes at a buffer of two (1,704,936 states, as the
intact model), which confirms that the race needs three entries. With the credit check removed from the probe
issue, the lookup pipeline model reports "push lost: no free update buffer entry" after eight cycles. A
promotion held behind a same-set allocation probes while the allocation's entry is still pending, and its two
pushes meet a buffer with one free entry.

Starvation bound
----------------

With a buffer of two, no probe or drain waits more than eight cycles for its bank. The pipeline model passes
with the bound at eight and fails at seven, with the same number of states at bounds eight and nine. The trace
that fails at seven runs with lookup 0 in every cycle after the first probe:

#. Training T1 (set 1) probes in cycle P. T2 (set 1) is accepted and is held behind T1 by the set conflict.
#. T1 pushes one entry at the end of P+2. T3 (set 0) is accepted at the next edge and is held because the
   older T2 has not probed.
#. T2 needs two free entries. The drain of T1's entry loses the bank to lookup 0 for two cycles and then wins,
   and T2 probes in the next cycle.
#. T3 is held by T2's reservation until T2 pushes one entry, and then by the credit rule while the drain of
   that entry again loses two cycles to lookup 0. T3 probes in its ninth cycle in a slot, after eight cycles of
   waiting.

At a buffer of two the credit rule, not the bank, sets this bound. The specification's wait of at most two
cycles for a BTB probe assumes two free entries beyond the reservation ahead, and the model does not run at the
planned depth, where that is the normal case.

Cases found
-----------

OTA hit update duplicates a tag
   Prediction P1 of branch X hits OTA way 0 (tag t). Another branch's allocation replaces way 0 with tag u.
   Training Q of X, whose prediction missed before t was allocated, probes the set, finds no t and allocates
   t into way 1. Training P1 then rewrites way 0 with t, since an OTA hit is rewritten at
   ``train_ota_way`` without a read. Ways 0 and 1 both hold t. The model found the short form (two OTA-hit
   trainings naming different ways). Decision: the OTA may hold one tag in two ways. The OTA compare must
   select the lowest matching way, and an OTA allocation must first look for a way holding the tag and
   rewrite it instead of allocating a second one.

Probe held behind a same-set training then waits for room
   Training T1 of set 0 probes in cycle P. Training T2 of set 0 is held and its wait runs from P+1. T1 pushes
   at the end of P+2, so at P+3 the buffer of two holds one entry and T2 has no room. The drain of that entry
   loses the bank to lookup 0 at P+3, and T2 waited four cycles by P+4. With a buffer of two the credit rule,
   not the bank, sets the delay of the next same-set probe, so the rule "next same-set probe at P+3" holds
   only when two entries are free after the older training's push. The longest such wait is the eight cycles
   given under Starvation bound.

Decisions
---------

* The set-conflict wait holds the whole training. A training issues neither its BTB probe nor its OTA probe
  while either of its sets matches an older training in flight. With a per-probe check a younger training
  can hold the buffer reservation while its second probe waits on the older one, which waits for room.
* The buffer reservation is taken by the first probe of a training and held until its push. An OTA-hit
  training, which has no probe, takes the same reservation when it issues.
* A push never takes an entry freed by a drain in the same cycle.
* When a probe and a drain have both waited two cycles, the probe goes first.
* The bank-wait count of a training runs from its first cycle in a slot, whatever holds it (the bank, an
  older same-set training, or room in the buffer).
* A non-indirect training that matches a polymorphic entry with a new target replaces the target and keeps
  the flag.

What the models leave out
-------------------------

Both models leave out the target, the offset and type fields, the hysteresis, the region table, parity, the
skid buffer (a training goes straight into a trainer slot), not-taken trainings and the replacement pointers,
which are replaced by a free choice of victim. The update protocol model has no direct-branch trainings and
no polymorphic flag, and the outcome of a BTB match is chosen freely in their place. Its OTA has one set, so
two trainings in flight never hold reservations at the same time there. The lookup pipeline model has one BTB
bank, no OTA-hit trainings, no OTA useful bits or aging, no 32-cycle rule (the OTA drain bank is always free),
no flush and no BIST. It runs only at a buffer of two. With a one-bit tag and two ways a full set holds both
tags, so a training never allocates into a full set and every push to a pending location carries the word
already there. A write lost to a drain racing a push would not be seen in this model even at a buffer of three,
and that race is checked in the update protocol model.
