Clock gates split into clones (rejected)
========================================

Run ``pnr_gate_clones`` tried a designed structure for the 20 clock gates on the netlist of the first
placement (placed WNS -348 ps). It was run as a probe of ``flow/cts.tcl`` (tree, SRAM hook-up, then the
SDC read again with the tree built, no repair), at the slow corner with placement parasitics.

With the tree builder's own gated branches, each ICG sits high in the tree and drives one buffer and a
subtree of 9 to 25 buffers. Its clock pin sees the edge at 158 ps while the registers see it at 284 to
332 ps (median 296 ps), so every enable check loses about 140 ps against its launching registers. The
worst endpoints after the tree are the update buffer's gate enables::

    tree, before repair slow: setup wns -603.5 tns -1680210.0 hold wns -82.4 tns -13798.3
    u_ub.g_entry\[1\].u_gate.u_icg/ENA   -603.541

The trial replaced each gate by clones (ICGx4, at most 24 registers each, 148 clones for 20 gates) at
the centre of their registers, fed from the level above the leaves, with the gated subtrees removed. The
enable checks then saw the edge at 264 to 337 ps, but the clones' own delay (55 to 70 ps) and the
extra load on the eleven nets above the leaves moved the gated registers late:

=============================== ============= ===================
Figure (slow, before repair)    Stock gates   Clones
=============================== ============= ===================
Gate clock pins                 158 ps        264 to 337 ps
clk register insertion          284 to 332    285 to 407
Setup WNS                       -603.5 ps     -645.1 ps
Hold WNS                        -82.4 ps      -128.0 ps
=============================== ============= ===================

The clones were dropped, and the flow keeps the tree builder's gated branches. The enable paths
(``u_cmp_even.fields`` through the trainer's policy to the buffer entry's gate, about 25 levels) are
left to the RTL restructuring. A structure that gains here needs the gated registers clustered by
placement first, so that each clone drives a small area; that was not tried.
