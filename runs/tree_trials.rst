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
360.7 ps at SS (376.5 to 425.3 in the baseline). Its changes to ``flow/cts.tcl`` and
``flow/clock_balance.tcl`` are kept in ``runs/tree_trials.patch``; a second run of that combination
reproduced it exactly.

Not tried or not checked: the ``bist`` and ``shift`` constraints, the typical corner, any routed result,
the hold buffers of a final layout (the tree stage's 2,549 are far from the goal of 1,500 in all), a
narrower early band, feeding the clock gates from the register tree, and step E alone. The baseline tree
stage has 14 tree-internal pins over 60 ps of slew (up to 151 ps at the inputs of the SRAM feed buffers),
which the filter of ``scripts/check_clocks.tcl`` on clock pins may not see; that was not checked on a final
layout.
