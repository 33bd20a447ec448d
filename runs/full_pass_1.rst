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

The first ECO attempt (flow SDC of commit ``f7b8e41``) inserted 28 repair buffers and 130 hold buffers, resized
140 cells (118 of them by threshold swap) and rerouted 2,254 nets clean, and then stopped at filler placement with
the same DPL-0050 as the fill stage, since it offered LVT fillers only. With the shared filler list (commit
``c144640``) it was run again on the same filled database; its repair log read::

       0* | ... |  -143.644 | ... |    176 | u_cmp_odd.fields\[10\]$_DFF_P_/D
     final | ... |     0.019 | ... |      0 | u_ub.g_entry\[10\].u_gate.u_icg/ENA
    [INFO RSZ-0051] Resized 140 instances: 22 up, 0 up match, 0 down, 118 VT
    [INFO RSZ-0032] Inserted 130 hold buffers.
    eco: 158 instances more, 2254 nets rerouted

The ECO's detailed route converged to 0 markers in 33 minutes (8 threads, 26 GB peak). The database was not
routed from the placement of the current ``gpl.tcl`` (the placement, tree and route are those of the pass
above), and the GDS and the views were then built from it (``make -o build/flow/route.odb final views``).

Final reports (``make final``, extracted parasitics, both corners in one session)
--------------------------------------------------------------------------------

======= ============================== ==============================
Mode    Slow corner                    Fast corner
======= ============================== ==============================
func    setup -28.8 ps, hold +5.2 ps   setup +243.0 ps, hold -14.0 ps
bist    setup -128.9 ps, hold -30.5 ps setup +190.0 ps, hold -73.2 ps
shift   setup +673.1 ps, hold -143.2   setup +804.8 ps, hold -116.1 ps
======= ============================== ==============================

The ``bist`` setup miss runs from ``fetch_history[27]`` through ten hold buffers that the tree's spread called
for; the ``shift`` hold misses run from ``hclk`` registers (tree insertion 52 ps at FF) into ``clk`` registers
(204 ps), for example ``u_ahb.ctrl_q[0]`` to ``u_ahb.u_enable_sync.stage1_q[0]``, -116.1 ps at FF.

Whole sign-off run
------------------

``signoff run signoff/alaotra_btb.toml -j 8`` on this database (signoff 1.6d), about 18 minutes. Passed:
``lock``, ``size``, ``design``, ``bench``, ``coverage``, ``mutants``, ``goals``, ``gatesim`` (every bench run,
BIST on all sixteen macros included, on ``files.synth`` and the final netlist), ``equiv``, ``rtl``,
``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``power``, ``drc``, ``lvs``, ``corners``,
``parasitics``, ``sdc``, ``constrained`` and ``exceptions``. Failed, with the figures in ``signoff/pending``:

- ``slack``: setup -28.8 ps at SS in ``func`` and ``bist``, hold -14.0 ps at FF, hold -143.3 ps in ``shift``.
- ``clocks``: 64 of 601 port registers up to 94 ps from the mean (limit 53.6 ps); clock-pin slew 150.7 ps at
  TT (limit 60 ps).
- ``electrical``: clock slew 376 ps on leaf-buffer inputs at SS (Liberty 320 ps); 125 ports with no buffer.
- ``structure``: the lockup latch, 13 constant outputs and 29 unread inputs were not listed. All are meant
  (unmapped register bits, bit 0 of halfword addresses); they are now listed with reasons.
- ``crossings``: ``init_busy`` and ``flush_busy`` were gates ahead of the status synchronizer, and chain 7
  ended on ``u_ahb.u_status_sync.stage1_q[12]``, whose input a placement buffer had hidden from the stitcher.
- ``ir``: 2.44% drop on VDD (limit 2%) at an SRAM of the upper arm; VSS 1.61%. The map (``runs/ir_vdd_full_pass_1.png``,
  made by ``scripts/drop_map.py`` from the command's ``ir/VDD.voltage.csv``) shows the right strip of the arm
  worst: its VDD pads fall between the VDD straps of M9, so the bump model drops them.
- ``record``: no row in ``runs/signoff.csv`` yet.

Coarse VDD drop in mV, 20 um squares (x to the right, y upward)::

    200   7.3   7.5   9.2  15.1  15.8  15.8
    180   8.8   8.1     .  12.3  17.1  15.8
    160   2.8   5.4   4.0  13.0  16.4  16.7
    140   3.8   4.3   5.0  10.3  14.1  14.9
    120   5.4   5.2     .  10.0  11.6  11.6
    100   3.0   3.5   3.2   7.4   8.7   9.1   4.0   3.1   3.8   4.3   5.2
     80   2.8   2.0   3.6   5.8   5.6   5.3   6.6   3.2   6.5   6.8   8.5
     60   2.2   3.6   2.5   4.1   3.9   5.9   7.4   7.0   7.7   9.9   9.7
     40   1.3   2.6   2.9   4.3   4.3   4.5   6.6   5.8   7.4   9.3   9.1
     20   1.5   1.7   1.7   1.9   2.6   5.6   6.8   6.7   7.2   9.8   9.8
      0   0.8   1.4   1.6   2.0   3.2   4.4   5.1   5.6   6.9   8.6   9.1
            0    20    40    60    80   100   120   140   160   180   200

All timing and power figures rest on the typical-only SRAM model and are estimates.
