First full pass on the frozen RTL
=================================

Run ``full_pass_1`` is ``make signoff`` on the frozen RTL (commit ``8a5bea1``) and the outline of commit
``7a6ff0c`` (D = 212.22 um), at eight threads, in ``build/flow``. It is meant to reach the GDS, the hand-off views
and a whole ``signoff run`` in every mode. Every figure below uses the flow SDC at the stage's own parasitics
and rests on the typical-only SRAM model, so it is an estimate.

================================ ============== ===================== ================ =============
Stage                            Setup WNS, SS  Setup TNS, SS         Hold WNS, FF     Other
================================ ============== ===================== ================ =============
Floorplan                                                                              52.9% of the L
Placement                        -1.8 ps        -2.3 ps
Clock tree, before repair        -308.2 ps      -30,544 ps            -123.2 ps
Clock tree, after repair         -69.0 ps       -4,322 ps             -13.8 ps         3,576 hold buffers
Global route, after repair       -120.3 ps      -8,528 ps             +2.3 ps          overflow 0, 37.0% usage
================================ ============== ===================== ================ =============

Two causes were read from the paths after the tree. First, all 73 failing setup endpoints on the tree database
ran from ``scan_en`` to the ``hclk`` registers. The flow SDC gave ``scan_en`` ten core cycles to the ``clk``
registers, but its paths to the ``hclk`` registers kept the one-period bound of a crossing. They are not a
crossing in any sign-off mode, since ``scan_en`` is held by case analysis in ``func`` and ``bist`` and both
clocks share one waveform in ``shift``. With the same ten cycles to ``hclk`` (commit ``f7b8e41``), the tree
database has no setup miss at placement parasitics. Second, the tree leaves the register clock arrivals between
236 and 379 ps, and the ICG clock pins at 128 ps. The worst functional path after global route runs from the
trainer's probe tag to the odd BTB bank's compare, -110.8 ps, and loses 69 ps to skew (launch at 302 ps,
capture at 233 ps) and 170 ps to two hold buffers that hold repair placed on it::

    302.2 ^ u_trainer.btb_probe_tag[2]$_DFFE_PP_/CLK
    414.3 ^ hold23058/Y (BUFx2_ASAP7_75t_R)
    580.8 ^ hold23059/Y (BUFx2_ASAP7_75t_R)     136.1 ps into 13.5 fF
   1375.1 ^ u_cmp_odd.fields[22]$_DFF_P_/D
                             -110.8   slack (VIOLATED)

Detailed routing converged: 30,815, 8,414, 7,891, 354, 6 and then 0 markers, with no antenna violation
reported by ``check_antennas``. The fill stage then stopped on ``[ERROR DPL-0050] No fillers found for RVTN``,
because only LVT fillers were offered to rows that hold RVT cells; fillers of every flavour are now offered (commit
after ``f7b8e41``), and the fill completed. On the extracted parasitics of the filled database, before the ECO
stage, the flow SDC read::

    eco, before slow: setup wns -143.6 tns -7369.5 hold wns -2.4 tns -3.5
    eco, before fast: setup wns 242.9 tns 0.0 hold wns -4.5 tns -10.8

The ECO stage (run with the flow SDC of commit ``f7b8e41``) inserted 28 repair buffers and 130 hold buffers and
rerouted 2,254 nets. Its incremental detailed route was at 507 markers in its second iteration when this record
was written, so the ECO result, the GDS, the hand-off views, the final reports by mode and the whole ``signoff
run`` were not reached in this pass.

The spread of the tree, and the hold buffers it calls for, are the next work on the clock structure. Global
route then rose to 30,815 markers at the first detailed-route iteration and 8,414 at the second, mostly M2
end-of-line keep-outs and M3 spacing, in about 15 minutes an iteration.
