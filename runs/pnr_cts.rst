Clock tree with SRAM hook-up and port buffers
=============================================

Run ``pnr_cts`` is ``make FLOW=build/pnr REPAIR_TNS=0 cts`` on the placed database of ``pnr_place`` (kept by
``make -o``, since only the clock slew line had changed in the SDC), pinned to eight cores. It took 21
minutes, 15 of them in setup repair.

The tree for clk has a BUFx16f root and BUFx12f buffers with clock wires estimated on M5, 124 ungated
leaves and the tree builder's own branches below the 20 clock gates. The sixteen SRAM clock pins were off
the net while it was built. Each then got a BUFx12f of its own, fed from the input net of the nearest
leaf whose input arrival lies within 15 ps of the median (263.8 ps), at most four SRAMs a net. A BUFx16f
at each clock pin now takes the wire to the root; without it the port's BUFx4 driver gave a 122 ps edge
at the slow corner, over the 60 ps clock slew limit that the SDC now sets.

The first repair at this stage chased the scan enable: the flow SDC left ``scan_en`` free with its
590 ps port budget at the 1,072 ps clock, and its fanout to 4,418 scan flops takes about 600 ps. Hold
repair put seven BUFx2 in series at the port, and the worst setup path became ``scan_en`` to the scan
flops' SE pins (-514 ps). The flow now reads ``constraints/alaotra_btb_flow.sdc``, which times ``scan_en``
and ``test_mode`` over ten core cycles, as the tester shifts at 10 ns. The stamps of every stage read that
file, so the next build of this folder starts again at the floorplan.

=============================== =============== =============== ===============
Figure (placement parasitics)   Placed          Tree, before    Tree, after
=============================== =============== =============== ===============
Setup WNS slow                  -348.2 ps       -597.9 ps       -488.4 ps (SE)
Setup WNS slow, flow SDC                                        -318.7 ps
Hold WNS slow / fast                            -81.6 / -67.6   +37.5 / +13.5
clk register insertion (slow)                   284 to 332 ps
Hold buffers                                                    5,164
Utilization of the L            58.0%                           59.7%
SLVT share                                                      4.8%
=============================== =============== =============== ===============

Hold repair with ``-allow_setup_violations`` inserted 5,164 buffers, most of them on scan inputs, where a
chain stitched by place joins registers on different leaves with up to 50 ps of skew, and a 20 ps
margin is asked for. Restitching the chains by leaf after the tree would remove most of them; that was
not done. The worst setup paths remain the update buffer's clock gate enables, whose ICG clock pins see
the edge about 170 ps before the launching registers (``pnr_gate_clones``).
