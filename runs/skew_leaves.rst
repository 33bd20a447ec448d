Clock skew of release 1.0, leaf by leaf
=======================================

Release 1.0 closed with 106.4 ps of ``clk`` register skew at SS, where ``full_pass_2`` had 67.3 ps.
``scripts/clock_leaves.tcl`` lists every ``clk`` and ``hclk`` sink with its arrival, grouped by the
leaf that drives it, and each leaf's chain from the port with the kind, delay and wire of every
cell (root and H-tree buffers, the wire repair's buffers, balancing delay cells, clock gates). It
was run on ``full_pass_4``'s tree database with the tree session's placement estimate, and on its
final database with the extraction. On the final database at SS it gives the ``make check-clocks``
figures exactly: 333.4 to 439.7 ps, mean 353.7 ps, skew 106.4 ps, SRAM clock pins 352.2 to 408.0 ps.
The tree stage and the final database have the same clock network, and per-stage delays moved by a
median of under 1 ps.

Against the balancing target of 388.7 ps (the 90th percentile of leaf arrivals, late), 51 leaves
arrive more than 15 ps late and 261 more than 15 ps early.

Late leaves
-----------
================================= ======== ============== ==========================================
Leaves                            Sinks    Late by        Cause
================================= ======== ============== ==========================================
``clkbuf_leaf_108`` to ``132``,   223      16 to 82 ps    the upper arm's branch points sit in the
``133`` to ``135``                                        lower half (``clkbuf_2_1_1`` at y 54.9 µm
                                                          for registers around y 140.7 µm), so the
                                                          last wires run 109 to 119 µm and the wire
                                                          repair cut each into 3 or 4 buffers (111 ps
                                                          for ``leaf_110``)
16 leaves on the right arm and    101      19 to 51 ps    stacked balancing: a buffer that drives
below gated branches                                      registers and further leaves gets delay for
                                                          its registers, and its child leaves inherit
                                                          it on top of their own
``clkbuf_macro_8`` to ``11``      4 SRAMs  44 to 50 ps    SRAM feed buffers placed at the SRAM pins,
                                                          39 to 88 µm from the net that they tap
================================= ======== ============== ==========================================

The latest register is ``g_array[1].g_bank[0].g_way[0].u_collar.mismatch_q[1]`` on ``leaf_110``
(439.7 ps), and the earliest ``u_predict.pred_target1[42]`` on ``leaf_199`` (333.4 ps). With the
upper arm's leaves set aside, skew would read 74.0 ps, and with the stacked delays set aside too,
29.9 ps at a mean insertion of 348.5 ps. Those figures leave registers out of the measurement and
do not come from a rebuilt tree.

Early leaves
------------
The balancing accepts leaves up to 15 ps early, and its BUFx2 step is 18.5 to 37 ps (median 24.2),
so leaves settle between about -15 and +10 ps. The gated branches sit at the bottom of that band
(131 leaves, mean -17.8 ps). The tree builder puts the 20 clock gates on a tree of their own, and
the 16 update-buffer gates sit together at (44 to 53, 48 to 57) µm while each entry's 76 registers
spread over 55 to 66 µm; 849 of the 1,121 balancing cells lie in gated branches. A further 130
leaves on the right come out 5 to 16 ps earlier once routed than the tree stage estimated.

Hold buffers
------------
Of the 3,032 hold buffers of the tree stage, 2,150 sit on scan links between registers of
different leaves; the 1,015 links within one leaf need none. A link whose capturing leaf is at most
10 ps later takes 0.34 to 0.56 buffers, and one 10 ps or more later takes 1.4 to 3.0.

Proposals
---------
In order of expected gain: build the upper arm's subtree inside the arm, balance a buffer's own
registers with ``insert_buffer -load_pins`` so that no delay is inherited, place the SRAM feeds at
the net that they tap and aim them at the mean of the registers that capture the SRAM's data,
narrow the early band, and feed the gates from the register tree at a matching depth beside their
registers. None was tried. Why the tree builder placed the arm's branch points in the lower half
was not found, the ``bist`` and ``shift`` modes were taken from the ``check-clocks`` records, and
every figure that touches an SRAM rests on its typical-only model and is an estimate.
