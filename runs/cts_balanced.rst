Balanced clock tree
===================

Run ``full_pass_1`` left the core registers' clock arrivals between 236 and 379 ps at SS. The path report of the
latest register showed the cause: the last level of the H-tree (``clkbuf_4_7__f_clk_regs``) drove 14 leaf buffers
of the arm of the L over one unbuffered net, with a 301.8 ps edge and 99.6 ps of wire delay at the far leaf::

    200.6 ^ clkbuf_4_7__f_clk_regs/A (BUFx16f_ASAP7_75t_L)
    227.4 ^ clkbuf_4_7__f_clk_regs/Y      14   61.5 fF
    327.0 ^ clkbuf_leaf_59_clk_regs/A     slew 301.8   wire 99.6
    379.3 ^ u_index.history_q[63]$_DFF_P_/CLK

Probes (``scripts/cts_trial.tcl`` on that run's ``place.odb``, two threads each, no timing repair; arrivals
and slews at SS on placement parasitics, an estimate; ``scripts/cts_trial_stats.py`` gives the percentiles):

==== ================================================================ ============== ============ =============
Run  Tree                                                             Arrivals p1-p99 Min-max      Pins > 60 ps
==== ================================================================ ============== ============ =============
v0   stock settings of full_pass_1 (clusters of 20 within 50 um)      270-379 ps     268-383 ps   (reg. 136 ps)
v4   automatic clustering                                             271-327 ps     266-330 ps   (reg. 136 ps)
v12  fanout bound 8, clusters of 10 within 30 um, buffers every 30 um 312-353 ps     309-367 ps   166
v19  v12 and repair_clock_nets -max_wire_length 50                    309-383 ps     307-425 ps   35
v20  v12 and repair_clock_nets -max_wire_length 30                    158-532 ps     151-565 ps   2
v23  v19 and leaf balancing (90th percentile, 15 ps, BUFx2)           346-384 ps     342-425 ps   35
v26  v12, repair_clock_nets 40 and leaf balancing                     393-453 ps     391-506 ps   1 (64.2 ps)
==== ================================================================ ============== ============ =============

``cts::set_max_char_slew`` and ``-sink_clustering_levels 2`` changed nothing. Wire repair alone breaks the
balance (v20), so the flow now repairs the tree's long wires and then balances the leaves: every leaf more than
15 ps ahead of the 90th percentile of its clock gets a BUFx2 in front of it, one a round, with the target fixed in
the first round (a moving target drifted 10 ps a round, v21). The latest 2% of registers sit behind leaves that
the wire repair made late, and delay cannot reach them. v26's settings are the flow's (commit ``36d7351``).

The fabric clock's 73 registers saw the edge 258 ps before the core's. Shift mode drives both clocks with one
waveform, so ``hclk`` now gets BUFx4f delay buffers behind its port buffer until its mean arrival is within half a
buffer (17.4 ps a buffer) of the core's: 14 buffers on run ``full_pass_2``'s tree database (-3.0 ps left).

Effect on the flow (flow SDC, both corners in one session, placement or global-route parasitics):

========================= ======================= ========================= ==================
Database                  Tree, after repair      Global route, after repair Hold buffers (tree)
========================= ======================= ========================= ==================
full_pass_1 (stock tree)  -69.0 ps / -13.8 ps     -120.3 ps / +2.3 ps        3,576
balanced, no hclk delay   -6.2 ps / +2.4 ps       -15.1 ps / +5.0 ps         2,893
full_pass_2               +0.1 ps / +3.7 ps       -0.4 ps / +5.0 ps          2,032
========================= ======================= ========================= ==================

(setup at SS / hold at FF). ``full_pass_2`` also has the port buffers, the changed flush unit and the fixed chain
ends; all figures rest on the typical-only SRAM model and are estimates.
