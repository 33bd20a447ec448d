Clock tree trials
=================

The causes of release 1.0's skew (``runs/skew_leaves.rst``) were tried one at a time at the clock-tree
stage, on the placement of commit ``8056be8`` (the same database in every trial), at four threads. Each
trial ran the tree stage with its timing repair. The figures are the tree stage's placement estimates,
mid arrivals as ``make check-clocks`` takes them, and nothing was routed. The SRAM clock pins rest on the
typical-only model and are estimates.

======= ============================================================ ============ =================== ================ ==========
Trial   Change                                                       Skew SS, FF  Insertion SS (mean) SS setup WNS     Hold
                                                                     (ps)         (ps)                (ps)             buffers
======= ============================================================ ============ =================== ================ ==========
base    none                                                         79.3, 57.1   359.7               +0.6             2,918
A       a buffer with registers and further leaves delays its own    78.3, 56.8   359.5               -0.2             2,913
        registers only (``insert_buffer -load_pins``)
B       the upper arm's registers on a net of their own, its root    79.3, 59.3   368.7               -45.8            3,211
        buffer in the arm
B3      B, with the arm's root fed from the register tree's root     76.9, 57.4   350.0               -25.4            2,795
B4      B3, the arm starting at mid-height of its lower SRAM row     60.8, 41.0   328.3               -0.4             2,588
C2      SRAM feed buffers at the SRAM, tapping nets within 40 µm     88.6, 65.2   359.9               0.0              2,905
        aimed at the read-capture registers' mean
A+B4    both                                                         57.9, 36.7   327.9               -0.1             2,558
A+B4+E  and registers still over 15 ps late move to the nearest      33.9, 29.1   327.8               -0.1             2,549
        balanced leaf under the same clock gate within 30 µm
======= ============================================================ ============ =================== ================ ==========

The split arm (B) alone was worse: the tree builder hung the arm's root on the clock-gate tree, 261 ps
after the port, and registers at the foot of the arm's lower SRAM row, 40 µm below its branch points, got
repair chains of their own. Fed from the register tree's root and starting at mid-height of the lower row
(B4), the arm cut the mean insertion by 31 ps and kept every tree pin under 60 ps of slew. The balancing
fix (A) moves nothing alone, because the arm's leaves set the latest arrival. Step E moved 23 registers,
chiefly a gated register wired 45 µm out and back beside its own gate. Aiming the SRAM clocks (C2) put 12
of 16 SRAMs within 10 ps of their capture registers, but the four SRAMs of the arm's top row have no early
enough tap within reach, and the extra taps added about 5 ps of skew, so it is left out.

In the best combination (A+B4+E) the port registers lie within -13.6 and +20.0 ps of the register mean at
SS, FF setup is +228.4 ps, crossing hold at FF is 11.7 and 10.4 ps, and the SRAM clock pins span 340.1 to
360.7 ps at SS (376.5 to 425.3 in the baseline). A second run of that combination
reproduced it exactly. Its changes are now part of ``flow/cts.tcl`` and ``flow/clock_balance.tcl``.

Scan chains on the tree
-----------------------

On the tree of ``A+B4+E`` before its timing repair, ``scripts/scan_links.tcl`` timed every scan link at FF with
the placement estimate and the flow's constraints (``make scan-links``). Only 960 of the 4,825 links joined two
registers on one leaf net, since the chains are stitched by location before the tree exists. The links inside
one leaf had no hold slack under 10 ps; of the 3,865 links between leaves, 1,533 had. A link between leaves
carries both branches' OCV derate and the skew between them into its hold check, and the full_pass_5 tree
stage put 2,041 hold buffers on such links and 3 on links inside a leaf.

``flow/restitch.tcl`` reorders each chain on the built tree, keeping its registers, its first net and its last
register. The orders tried, on that same database (no repair):

======================================== ============ ========== ============ ================ ==============
Order between the chain's ends           Links within Link       Links over   Links under      Hold deficit
                                         one leaf     length     50 µm        10 ps of hold    to 5 ps
======================================== ============ ========== ============ ================ ==============
as stitched (by location)                960          17,718 µm  5            1,533            10,801 ps
by leaf, leaves by mean old position     3,820        30,520 µm  83           350              2,330 ps
by leaf, nearest leaf next               3,818        16,848 µm  14           481              3,395 ps
by leaf, nearest leaf next, another      3,818        17,191 µm  15           452              3,198 ps
parent net counted 20 µm farther
by leaf, nearest leaf next, another      3,818        17,258 µm  13           454              3,267 ps
parent net counted 60 µm farther
======================================== ============ ========== ============ ================ ==============

Ordering the leaves by their mean old position left the fewest links under 10 ps, but partly through long
wires: its longest links cross a whole serpentine row, and they cost setup at SS on the registers' own
outputs (-63.9 ps before repair against -48.0 ps as stitched). The nearest-leaf walk keeps the links as short
as the stitch by location. The flow takes it with the 20 µm penalty.

The hold buffers of the repaired tree stage, counted by ``scripts/hold_buffers.py``, are in
``runs/hold_margin.rst``: with the leaves ordered by their mean old position, 1,203 at the 10 ps margin with
``BUFx2`` against 2,549 before the reordering, and 457 once the margin was 5 ps and repair could use the
kit's hold buffers.

The flow at global route (run ``tree_flow``)
--------------------------------------------

The flow with the tree of ``A+B4+E``, the chains reordered by the nearest-leaf walk, the hold margins of
``runs/hold_margin.rst`` and the kit's hold buffers, built from ``full_pass_5``'s placement (the same by
content as any clean build of ``8056be8``'s) at eight threads through the tree and global route. One more
change came from judging it at global route: a ``BUFx6f_ASAP7_75t_SL`` that the wire repair had put in the
tree fed three ``BUFx16f`` inputs at 71.4 ps at SS on the global-route estimate, so every buffer of the tree
builder's and the wire repair's on a clock net now takes the tree's own ``BUFx12f_ASAP7_75t_L`` (35 of them).

Clock figures are ``make tree-clocks`` (``scripts/check_clocks.tcl`` on the flow's wire estimate, SS, every
pin of the tree read for slew); the ``full_pass_5`` column is its tree and global route, read the same way.

=========================================== ========================= =========================
Figure                                      full_pass_5               tree_flow
=========================================== ========================= =========================
``clk`` skew at SS, tree stage, func        79.3 ps                   39.6 ps
``clk`` skew at SS, global route, func,     89.9, 89.9, 73.4 ps       37.4, 37.4, 36.5 ps
bist, shift
Mean insertion at SS, func, tree stage and  359.7, 383.0 ps           319.1, 333.1 ps
global route
Clock-path slew at SS, worst pin, tree      149.9 ps, 14 pins over    52.6 ps
stage                                       60 ps
Clock-path slew at SS, worst pin, global    189.6 ps, 27 pins over    56.3 ps
route                                       60 ps
Port registers from the mean, global        24.2 ps                   23.9 ps
route, func
SRAM clock pins at SS, global route         407.5 to 475.0 ps         348.2 to 367.7 ps
Hold buffers, tree stage and global route   2,918 and 578             565 and 25
Balancing delay cells in the tree           1,190                     688
Cells at global route                       58,002                    54,499
Setup WNS at SS, global route estimate      +19.8 ps                  +20.5 ps
Hold WNS at FF, global route estimate       +8.1 ps                   +5.0 ps
Crossing hold at FF, global route           +20.0, +10.2 ps           +11.3, +5.8 ps
Global-route overflow                       0                         0
=========================================== ========================= =========================

The global-route estimate reads the clock later than the extraction (by 25 ps on average in
``runs/parasitics_calibration.rst``), so the insertion figures above are not comparable with the final
reports' 356.1 ps of ``full_pass_5``; the two columns are read the same way.
The hold buffers are all ``HB4xp67_ASAP7_75t_R``: 317 on scan links and 273 on port inputs at global route,
none between registers.

Routed and extracted
~~~~~~~~~~~~~~~~~~~~

The same build was then routed (``make route``: 72 minutes, 0 violations after the eighth iteration, peak
24.6 GB) and extracted, and ``make check-clocks`` read the routed and filled database with its extraction, as it
reads a final layout (the ECO had not run):

=================== ============================ ============ ================== ===================
Corner, ``func``    ``clk`` insertion, mean,     Port         SRAM clock pins    Worst slew, every
                    skew                         registers                       pin of the tree
=================== ============================ ============ ================== ===================
SS                  295.9 to 329.8, 311.6,       14.0 ps      322.9 to 341.2 ps  54.1 ps
                    33.9 ps
TT                  222.2 to 249.7, 234.2,       11.6 ps      242.2 to 260.7 ps  47.0 ps
                    27.4 ps
FF                  179.5 to 206.6, 191.1,       11.2 ps      196.3 to 215.9 ps  45.6 ps
                    27.1 ps
=================== ============================ ============ ================== ===================

All nine mode and corner pairs pass the corrected check; ``bist`` reads 33.9 ps and ``shift`` 33.4 ps of skew at
SS. ``full_pass_5``'s final layout read 91.3 ps, a mean of 356.1 ps and 132.7 ps of slew at SS. On the
extraction the flow's constraints read setup -28.3 ps at SS and hold +7.7 ps (SS) and +2.5 ps (FF), with no
endpoint under 0 at FF. ``make hold-estimate`` on this build: over the 2,578 endpoints under 20 ps at FF the
global-route estimate read hold 0.6 ps better than the extraction on average (90th percentile 1.4 ps, 99th
4.2 ps, worst 10.8 ps), and none of the 41 endpoints that repair had left within 2 ps of its 5 ps margin fell
under 2 ps. The ECO then repaired setup to +17.0 ps on its estimate with 11 cells and no hold buffer.

Final layout, with part of sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final`` then ran the ECO (11 cells added, 103 nets rerouted, two kept nets cleared, the route clean in one
session), the threshold-swap stage (no path within 5 ps, no swap) and the final reports.
``signoff run signoff/alaotra_btb.toml --only slack,clocks,electrical`` on that build gave SIGNOFF PARTIAL with
all three groups passed; no other sign-off check has run on this layout.

=================================== ================================== ==================================
Figure                              full_pass_5 (release 1.0.1)        tree_flow, final
=================================== ================================== ==================================
Setup WNS at SS, func and bist      +10.2 ps                           +15.2 ps
Hold WNS at FF, TT, SS (every mode) +5.6, +12.8, +15.2 ps              +2.8, +5.8, +9.4 ps
``clk`` skew at SS, TT, FF, func    91.3, 77.0, 69.0 ps                33.7, 28.2, 27.9 ps
Mean insertion at SS, func          356.1 ps                           312.3 ps
Worst slew, every pin of the tree   132.7 ps (27 pins over 60 ps)      54.1 ps
Port registers from the mean, SS    20.2 ps                            14.3 ps
Hold buffers in the final layout    3,583                              590 (317 scan, 273 port input)
Cells in the final layout           58,011                             54,510
SLVT share                          0.8%                               0.6%
=================================== ================================== ==================================

Clock figures are ``make check-clocks`` on each final layout; the 1.0.1 column's slew is the corrected check's
(``runs/clock_slew_tree.rst``). Cell area and power were not read for this layout, since sign-off's power check
did not run. The hold slack at FF is thinner than 1.0.1's, as the lower margins intend (``runs/hold_margin.rst``).
This is a trial build from a saved placement, not the clean build that a release needs.

Not tried or not checked: the ``bist`` and ``shift`` constraints, the typical corner, any routed result,
the hold buffers of a final layout (the tree stage's 2,549 are far from the goal of 1,500 in all), a
narrower early band, feeding the clock gates from the register tree, and step E alone. The baseline tree
stage has 14 tree-internal pins over 60 ps of slew (up to 151 ps at the inputs of the SRAM feed buffers),
which the filter of ``scripts/check_clocks.tcl`` on clock pins may not see; that was not checked on a final
layout.

The lockup latch
----------------

Sign-off's ``clocks`` check counts every sink of a clock, the lockup latch ``scan_lockup_7`` among them, and
takes a latch at the edge that opens it: for this latch (``DLLx2``, open while ``clk`` is low) the falling edge,
less the half period. On ``tree_flow``'s final layout that edge reached the latch at 348.4 ps at SS, while the
4,759 registers saw the rising edge at 296.8 to 330.5 ps, so sign-off's ``clock_skew_ns`` figure read 51.7 ps
where the registers' skew is 33.7 ps. The latch sits on the same leaf as the registers beside it
(``clknet_leaf_22_clk_arm``), whose rising edge arrives at 324.0 ps (midway between early and late). The
tree's buffers pass the falling edge more slowly, about 2 ps a stage at SS and 24 ps over the 13 stages from
the clock pin into the upper arm (the timer's stage delays on that path, ``shift`` at SS).

``scripts/check_clocks.tcl`` now reads latches the same way and reports them on lines of their own (the latch,
and the skew of registers and latches together), so ``make check-clocks`` shows what sign-off counts. On
``tree_flow``'s final layout it reads the latch at 348.4 ps, 36.1 ps after the register mean, and 51.7 ps of
skew for registers and latches, equal to sign-off's figure.

One fix was tried, in a clean build of commit ``1177b43`` taken to global route (run ``latch_tree``): after the
chains are reordered, a latch whose edge is later than its clock's registers' mean by more than 15 ps moves to
the nearest net of the tree within 30 um, in its own branch, on which it opens within 15 ps of that mean with
the net's slew under 55 ps on the estimate. Each candidate was tried on the estimate, nearest first:

=============================== ========== ==================== ==================
Net                             Distance   Opening edge, SS     Slew on the net
=============================== ========== ==================== ==================
``clknet_leaf_22_clk_arm``      its own    381.3 ps             not read
``clknet_leaf_23_clk_arm``      2.1 um     381.0 ps             13.0 ps
``clknet_leaf_21_clk_arm``      6.5 um     381.5 ps             14.1 ps
``clknet_leaf_40_clk_arm``      12.8 um    375.1 ps             14.3 ps
``clknet_leaf_39_clk_arm``      14.1 um    376.8 ps             15.6 ps
``clknet_leaf_41_clk_arm``      14.2 um    380.5 ps             16.5 ps
``clknet_4_7__leaf_clk_arm``    15.3 um    356.0 ps             63.3 ps
``clknet_4_6__leaf_clk_arm``    15.6 um    351.8 ps (taken)     27.1 ps
=============================== ========== ==================== ==================

These are the tree stage's late arrivals (the registers' mean late arrival was 344.0 ps). Every leaf of the
upper arm is late, so only a net one stage up opens the latch in time; ``clknet_4_7__leaf_clk_arm`` also feeds
the upper SRAMs' clock buffers through a long wire, whose slew the latch's wire took over 60 ps.
``check_clocks.tcl`` on the two builds' databases, ``func`` at SS, midway arrivals:

=================================== ======================== ========================
Figure                              ``b5b3d72`` (the latch   ``1177b43`` (the latch
                                    on its leaf)             moved)
=================================== ======================== ========================
Tree stage, placement estimate:
registers' skew, latch from mean    39.6 ps, +36.6 ps        39.6 ps, +9.2 ps
Skew of registers and latches       50.0 ps                  39.6 ps
Global route, its estimate:
registers' skew, latch from mean    37.4 ps, +37.3 ps        42.8 ps, +9.8 ps
Skew of registers and latches       50.8 ps                  42.8 ps
Hold buffers, tree and global route 565, 25                  565, 31
Setup WNS at SS after repair        +20.5 ps                 -12.5 ps (TNS -20.8 ps)
=================================== ======================== ========================

At global route the move cost setup and some of the registers' skew. Hold repair, which may spend setup
(``flow/clock_settings.tcl``), put a second ``HB4xp67`` on the port input ``fetch_history[21]``, whose input
buffer also drives ``u_index.ota_index_q[3]`` through three XNORs: that path read +99.0 ps with one hold buffer
at ``b5b3d72`` and -14.9 ps with two. The path does not pass through the latch; why repair chose the second
buffer there was not traced. The latest register arrival at global route moved from 357.0 to 362.2 ps, which
was not traced either. The move was taken out of the flow again (``2ab92f2``), so release 1.1 keeps the latch on
its leaf, and sign-off's skew figure with it. Not tried: the move after the tree stage's repair, or in the ECO,
where only the latch's two nets would change; a hold repair at global route that may not spend setup, since
setup has been repaired just before it there.

The move in the ECO instead (run ``eco_latch``): ``flow/latch.tcl``, called by ``flow/eco.tcl`` after the ECO's
repair, moves a latch whose late opening edge is more than 15 ps after its clock's registers' mean late arrival
to the nearest clock net of its branch within 30 um that is expected to open it within 15 ps of that mean (the
net's driver's rising edge plus the latch's own lag of its falling edge behind the rising one, read on the
extraction) and whose slew is at most 40 ps. Only the latch's nets change, and the ECO routes them again with
its other nets. Run from ``full_pass_7``'s routed and filled database (``make final`` in a build folder holding
copies of ``full_pass_7``'s databases through fill, so every earlier stage was up to date):

- the ECO read the latch at 372.4 ps against the registers' 336.3 ps (late edges at SS) and moved it from
  ``clknet_leaf_22_clk_arm`` to ``clknet_4_6__leaf_clk_arm``, 15.6 um from that net's driver, expecting
  341.8 ps; it added the same 11 cells as in ``full_pass_7`` and rerouted 107 nets (103 there), the route clean
  in one session (39 min, 25.0 GB); the threshold-swap stage swapped nothing;
- ``make check-clocks`` (``func``): the latch opens at 322.4 ps at SS, 10.0 ps after the register mean (239.6
  and 195.3 ps at TT and FF, 4.7 and 3.5 ps after it); the registers' insertion, skew, SRAM clock pins and the
  worst tree-pin slew are unchanged (33.7, 28.2 and 27.9 ps of skew), and the skew of registers and latch
  together equals the registers';
- ``signoff run --only slack,clocks,electrical,power``: all four passed; sign-off's ``clock_skew_ns`` 33.7 ps
  (51.7 ps in ``full_pass_7``), setup +15.2 ps at SS, hold +2.8 ps at FF, +5.9 ps at TT and +9.4 ps at SS,
  104.6 mW.

``make signoff`` at ``7df7f73`` in that build folder then built the views and ran the whole sign-off, with
every earlier stage up to date by content: SIGNOFF PASS (28 passed, ``record`` among them against release 1.1's
figures; lock, frozen, antenna, rebuilt, levels and faults not applicable), and every project check passed
(floorplan, SLVT, scan shift, the four-state check, arcs, views, pin order, hold coverage and the hand-off
timing, 0.00 ps in nine mode and corner pairs). This move is in the flow since commit ``7df7f73``, after
release 1.1, which does not have it; no clean build from an empty folder has run it.
