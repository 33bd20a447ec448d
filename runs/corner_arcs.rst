Timing groups that differ between the corner libraries
======================================================

Sessions that read the slow and fast libraries together warn, for each XOR and XNOR cell of the RVT
SIMPLE library and for the half adder::

   [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x1_ASAP7_75t_R A -> Y timing group
   combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2x1_ASAP7_75t_R.

Run ``corner_arcs`` compares the timing groups of every cell in the libraries that the flow reads, times
a small netlist at the fast corner in both kinds of session, and counts the affected cells in run
``full_pass_2``'s synthesis netlist and run ``full_pass_2_patch``'s final layout (``build/flow_c``).
The scripts are those of commit ``b9cfe4a`` with ``scripts/check_corner_arcs.py`` and ``mk/arcs.mk`` added.

Finding
-------

The flow reads 15 cell libraries per corner (AO, INVBUF, OA, SIMPLE and SEQ in LVT, RVT and SLVT), 606
cells each. A timing group is keyed by pin, related pin, timing type, timing sense and ``when``. SS and TT
carry the same groups for every cell. FF differs in seven cells only, all from the RVT SIMPLE file. The
platform's ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a link to a later release
(``..._250407.lib.gz``, library ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``), which adds one group per
input without ``when`` and with ``timing_sense : non_unate`` beside the two conditional groups that every
corner has:

=========================================== ================== ====================================
Cell (``_ASAP7_75t_R``)                     Arcs               Groups at every corner
=========================================== ================== ====================================
``XOR2x1``, ``XOR2x2``, ``XOR2xp5``         A -> Y, B -> Y     positive_unate when the other input
                                                               is 0, negative_unate when it is 1
``XNOR2x1``, ``XNOR2x2``, ``XNOR2xp5``      A -> Y, B -> Y     positive_unate when the other input
                                                               is 1, negative_unate when it is 0
``HAxp5``                                   A -> SN, B -> SN   as ``XNOR2``
=========================================== ================== ====================================

At FF each of these arcs has a third group, non_unate and without ``when``.

No SS or TT group lacks an FF counterpart, and every arc (related pin edge to pin edge) that SS or TT
gives is given at FF too. Nothing that is timed at SS is untimed at FF. In ``XOR2x1`` and ``XNOR2x1`` the
default group repeats the negative-unate group's tables for all four transitions. In ``XOR2x2`` and
``XNOR2x2`` it takes its rising tables from the negative-unate group and its falling tables from the
positive-unate group.

OpenSTA treats the extra group differently in the two kinds of session:

- A session of one corner (FF alone) makes an edge of every group. The default group then adds a
  second value to each transition, and the minimum and maximum delays take the smaller and larger of the
  conditional and default values.
- A session of SS and FF links the netlist to the SS cells and maps each SS group to the FF group
  with the same pins, role, condition and transitions. The default group has no SS partner, so it is
  reported by STA-1111 and not used. The conditional groups map one to one, so their FF delays are the
  same as in a session of FF alone. Had an SS group no FF partner, the session would time it at FF with
  the SS tables (seen in the failing case below).

The fast corner in both sessions
--------------------------------

Two launch flops (``DFFHQNx1_ASAP7_75t_R``) drive ``u_xor`` (``XOR2x1``, A and B) and ``u_xnor``
(``XNOR2x1``, its A from ``u_xor``, its B from the second flop), which drives a capture flop. Clock
1,072 ps, ideal, no wires. Session (a) reads the 15 FF libraries, as sign-off does. Session (b) defines
``slow`` and ``fast`` and reads the SS and FF libraries, as ``flow/libraries.tcl`` does, and reports at
``fast``. ``report_edges`` at FF, minimum and maximum delay in ps:

=============================== ============================== ================ ================
Arc                             Group                          FF alone (a)     SS and FF (b)
=============================== ============================== ================ ================
``u_xor`` A rise, Y rise        positive_unate when !B         17.76 / 19.08    17.76 / 19.08
``u_xor`` A rise, Y rise        default, non_unate             12.08 / 13.42    not used
``u_xor`` A fall, Y fall        positive_unate when !B         20.10 / 20.99    20.10 / 20.99
``u_xor`` A fall, Y fall        default, non_unate             9.34 / 10.41     not used
``u_xor`` A rise, Y fall        negative_unate when B          9.35 / 10.46     9.35 / 10.46
``u_xnor`` B fall, Y fall       positive_unate when A          17.93 / 18.66    17.93 / 18.66
``u_xnor`` B fall, Y fall       default, non_unate             8.37 / 8.78      not used
``u_xnor`` B rise, Y fall       negative_unate when !A         8.48 / 8.93      8.48 / 8.93
=============================== ============================== ================ ================

The default groups of (a) give every rising and falling transition at the negative-unate value, so (a)
finds 9 setup and 21 hold paths to the capture flop where (b) finds 5 and 7, and its minimum delays are
lower:

========================================= ============================ ============================
Path to ``capture/D``                     FF alone (a)                 SS and FF (b), at fast
========================================= ============================ ============================
worst setup: arrival, slack               80.52 ps, +977.05 ps         80.44 ps, +977.05 ps
worst hold: arrival, slack                48.00 ps, +39.42 ps (B fall  49.26 ps, +40.74 ps (B rise
                                          to Y fall, default group)    to Y fall, when !A)
worst setup slack, x2 cells               +970.77 ps (A rise to Y      +976.54 ps
                                          rise, default 20.16 ps)
worst hold slack, x2 cells                +46.78 ps                    +46.78 ps
========================================= ============================ ============================

The x2 rows time the same netlist built of ``XOR2x2`` and ``XNOR2x2``, the cells that the design uses.
Session (b) printed STA-1111 for the 14 groups, twice each. Session (a) printed none. Over the whole
FF tables of the cells that the design uses, a session of FF alone can read a transition faster than
the conditional groups by at most 0.54 ps in ``XOR2x2_ASAP7_75t_R`` and 6.20 ps in
``XNOR2x2_ASAP7_75t_R``, and slower by at most 30.7 and 8.8 ps.

Cells in the design
-------------------

``make check-arcs`` lists every used cell whose groups differ between SS, TT and FF, with its count:

=========================== =============================== ===============================
Cell                        ``full_pass_2`` synthesis       ``full_pass_2_patch`` layout
=========================== =============================== ===============================
``XNOR2x2_ASAP7_75t_R``     2,790                           2,788
``XOR2x2_ASAP7_75t_R``      607                             606
total                       3,397 of 49,352 cells           3,394 of 52,294 cells
=========================== =============================== ===============================

The other five are unused: ``XOR2x1`` and ``XNOR2x1`` were not chosen, and the ``xp5`` cells and
``HAxp5`` are excluded by the flow's ``*xp*_ASAP7*`` dont_use pattern. The layout's count leaves out
375,569 filler and tap cells, which have no Liberty view. The LVT and SLVT twins have the same groups at
every corner. Both runs pass::

   check-arcs: pass, 2 cells (3394 instances) differ in their groups, none leaves an arc untimed at a corner

The check
---------

``scripts/check_corner_arcs.py`` reads each corner's Liberty files and a Verilog netlist or a DEF.
``make check-arcs`` runs it on ``ARCS_NETLIST``, by default ``$(FLOW)/final.def``, which the flow
writes from ``final.odb``. Each group gives one arc for each edge of the related pin and edge of the pin
that its sense and tables allow. The check fails when a used cell has an arc at one corner that no
group gives at another, since a session of that corner alone would leave it untimed. It also fails
when a used cell has no Liberty cell at some corner (or at any corner, fill and taps aside) and when an
input is missing or a line cannot be parsed. Groups that split the same arcs differently, such as the
FF default groups above, are listed and pass. A run takes about two minutes on four processes.

``tests/cases/corner_arcs_fast.lib`` lacks the ``A -> Y`` negative-unate group of
``tests/cases/corner_arcs_slow.lib``::

   $ python3 scripts/check_corner_arcs.py --corner SS tests/cases/corner_arcs_slow.lib \
       --corner FF tests/cases/corner_arcs_fast.lib --netlist tests/cases/corner_arcs.v
   XOR2x1_ASAP7_75t_R                   1  UNTIMED AT A CORNER
       A -> Y combinational negative_unate when B: SS only
       joint session: A -> Y combinational negative_unate when B is timed at FF with SS tables
   FAIL XOR2x1_ASAP7_75t_R (1 instances): A fall -> Y rise combinational at SS, untimed at FF
   FAIL XOR2x1_ASAP7_75t_R (1 instances): A rise -> Y fall combinational at SS, untimed at FF
   check-arcs: FAIL, 2 findings

It exits with 1. OpenSTA agrees on the same files: the FF session alone has no A rise to Y fall edge,
and a session of both corners times it at 18.06 ps at both, the slow library's value.

Sign-off and recommendation
---------------------------

Sign-off times each mode in one session per corner, with that corner's libraries only. At FF it times
the conditional and the default groups of ``XOR2x2_ASAP7_75t_R`` and ``XNOR2x2_ASAP7_75t_R``, so every
arc of these cells is timed at every corner, and the default groups add pessimism to FF hold and FF
setup. Sign-off does not compare libraries of different corners, so it reports no STA-1111, and it
does not time the view of the flow's sessions of both corners.

No arc is untimed at any corner: the slow corner has no default groups to miss, and the fast corner's
extra groups only make sign-off more pessimistic than the flow. The flow's hold repair at FF
(``flow/cts.tcl``, ``flow/grt.tcl``, ``flow/eco.tcl``) sees the conditional groups only, though, so a hold
path through one ``XNOR2x2_ASAP7_75t_R`` can read as much as 6.2 ps worse at sign-off than in the flow
(the bound over the table points), more than the flow's 5 ps hold margin. The hold misses that sign-off
reports on ``full_pass_2_patch`` (``train_slot`` into the trainer's skid entries) pass through no XOR or
XNOR cell.

So that the flow and sign-off time the same arcs, the flow keeps the RVT cells out: ``XOR2x*_ASAP7_75t_R``
and ``XNOR2x*_ASAP7_75t_R`` are in ``DONT_USE`` (``mk/flow.mk``, synthesis and every later stage) and in
``flow/settings.tcl``. Synthesis maps these functions to the LVT cells,
which have no default groups. ``make check-arcs`` still passes on a layout that uses them, since no arc is
untimed; it lists them, so a final layout that still holds them shows in its output.

Not checked
-----------

The check compares the groups and the arcs that they give, not their table values. The ``xp5`` and
``HAxp5`` tables were not compared with their conditional groups, since the flow does not use them.
Sign-off reads its own copies of the SEQ libraries, which lack the ``when`` of the ICG cells' clock
arcs. The check reads the platform's files, as the flow does, and did not compare those copies. The
figures of the fast-corner sessions come from an unrouted netlist of five cells, and the design's own
hold paths were not retimed without the default groups.
