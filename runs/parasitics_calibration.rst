Wire RC of the estimates against the extraction
===============================================

Run ``parasitics_calibration`` compares the flow's wire estimates with the extraction on the databases of
run ``full_pass_3`` (``build/flow_e``): ``grt.odb`` after global route and repair, ``route.odb`` with the
same netlist detail-routed, and ``fill.spef``, the extraction of ``fill.odb``. Global route and repair had
closed on their own estimate (setup -0.4 ps at SS), while the first session of the ECO read -43.2 ps on
the extraction, so the repair before the route aimed at the wrong figure. Every timing figure here rests
on the typical-only SRAM model and is an estimate.

Method
------

``make compare-parasitics FLOW=build/flow_e`` runs ``scripts/compare_parasitics.py`` on 4,000 of the
51,744 routed signal nets (a fixed random sample) and, apart, on all 1,698 clock nets. For each net it
takes the extracted capacitance and the sum of its resistors, the routed length per layer and the vias of
``route.odb``, the guide length per layer of ``grt.odb``, and the estimates that
``estimate_parasitics -global_routing`` and ``-placement`` write as SPEF. Both files carry wire
capacitance only (``PIN_CAP NONE``), so no pin capacitance has to be removed. The estimate's own length on
each layer is read back from further estimates in which one layer has 1 fF/um or 1 kohm/um and every other
layer next to nothing. Those lengths rebuild the flow's estimate of the sample to within 1%.

The per-layer values are least-squares fits of the extracted totals against these lengths, so the flow's
estimate reproduces the extraction with them. A second fit against the routed lengths and the via counts
gives the physical values for reference, and its via resistances (17.5, 17.8, 17.8, 12.2, 12.3 and
8.6 ohm for V1 to V6) agree with the platform's to within 5%. The fit on either half of the sample moves
no value by more than 3.8%. The placement estimate has one value for every signal wire, which is the
ratio of the extracted sums to the estimate's Steiner lengths.

Cause
-----

The estimate's length agrees with the routed length on M3 to M7 to within 10%, but it ends each pin with
a stub on M2 from the pin to its gcell centre, so 4,422 um of its 12,289 um on M2 in the sample are
stubs. Long nets run on M4 to M7, where the extraction gives 10 to 25% more capacitance per micron than
the platform's values (M7 0.184 against 0.147 fF/um). The sums hide this: short nets are overestimated
and long nets underestimated, and the critical paths go through long nets. On the worst path
(``u_trainer.choose`` to ``u_forward.forward_data[113]``), the 71 um net ``u_forward.data[113]`` extracts
at 16.45 fF and is estimated at 12.21 fF.

Clock nets go the other way. Their estimate has 1.10 times the extracted capacitance and 1.25 times the
resistance, mostly from the M2 stubs to the register clock pins (6,380 um estimated on M2 against 3,721 um
routed). The 117 nets of the tree's trunk carry a wider-spacing rule, which the estimate ignores, and
their estimated capacitance is 1.31 times the extracted. Every register's clock arrives later in the
estimate than in the extraction, by 6.7 to 33.0 ps (16.7 ps on average).

Per layer
---------

Values in kohm/um and fF/um, lengths over the signal sample. ``flow/layer_rc.tcl`` holds the calibrated
values, and the flow would source it after the platform's ``setRC.tcl``.

===== ========= ======== ========= ============== ============== ==============
Layer Routed um Guide um Estimate  Platform R, C  Routed fit     Calibrated
                         um                       R, C           R, C
===== ========= ======== ========= ============== ============== ==============
M2    7,288     7,867    12,289    0.0462, 0.185  0.0297, 0.191  0.0415, 0.190
M3    14,595    13,812   14,128    0.0363, 0.154  0.0313, 0.165  0.0330, 0.146
M4    10,144    9,142    9,182     0.0203, 0.189  0.0180, 0.220  0.0230, 0.223
M5    11,120    11,040   11,060    0.0193, 0.172  0.0190, 0.178  0.0182, 0.177
M6    7,872     7,779    7,779     0.0119, 0.176  0.0119, 0.197  0.0112, 0.195
M7    3,742     3,740    3,740     0.0125, 0.147  0.0125, 0.185  0.0120, 0.183
===== ========= ======== ========= ============== ============== ==============

The placement estimate's signal wire goes from 0.0323 kohm/um and 0.173 fF/um to 0.0375 and 0.194.

======================================== ============== ============== ============== ==============
Sum of estimate / sum of extraction      Signal C       Signal R       Clock C        Clock R
======================================== ============== ============== ============== ==============
Global route, platform values            0.980          1.116          1.096          1.252
Global route, calibrated values          1.039          1.071          1.175          1.220
Placement estimate, platform values      0.892          0.863          0.966          0.894
Placement estimate, calibrated values    0.998          0.986          1.048          0.959
======================================== ============== ============== ============== ==============

Timing
------

Each session holds the slow corner alone and reads the parasitics, then ``alaotra_btb_flow.sdc``, then the
parasitics again (``scripts/parasitics_timing.tcl``, ``make parasitics-timing``)::

    timing fill_extracted: setup wns -43.2 tns -1300.0 hold wns 5.5 tns 0.0
    timing grt_flow: setup wns -0.4 tns -0.4 hold wns 10.0 tns 0.0
    timing grt_calibrated: setup wns -23.2 tns -600.7 hold wns 6.6 tns 0.0
    clock arrival grt_calibrated against fill_extracted.latency: 4849 pins, mean +23.6 ps, from +16.0 to +40.4 ps

The slack difference is taken at the 1,290 register data pins whose extracted setup slack is under 100 ps.

=========================================== ========== ========== ========= ============== ===============
Session at SS                               Setup WNS  Setup TNS  Hold WNS  Clock latency  Slack against
                                                                            min / max      extraction,
                                                                                           mean (p10, p90)
=========================================== ========== ========== ========= ============== ===============
``fill.odb`` with ``fill.spef``             -43.2 ps   -1,300 ps  +5.5 ps   283.8 / 401.2
``grt.odb``, platform values                -0.4 ps    -0.4 ps    +10.0 ps  302.5 / 425.7  +16.7 (+0.7,
                                                                                           +32.8) ps
``grt.odb``, ``flow/layer_rc.tcl``          -23.2 ps   -601 ps    +6.6 ps   307.0 / 432.4  +0.4 (-15.9,
                                                                                           +15.7) ps
``place.odb``, placement, platform values   +3.9 ps    0          +19.8 ps  ideal clocks
``place.odb``, placement, layer_rc.tcl      -43.7 ps   -4,795 ps  +20.0 ps  ideal clocks
=========================================== ========== ========== ========= ============== ===============

The calibration removes the bias of the estimate (16.7 ps on average near the critical paths), but it
brings the worst slack only halfway, to -23.2 ps against -43.2 ps. The rest is scatter from path to
path, 16 ps either way, which no value per layer removes. On the worst path the data path is still
33 ps faster with the calibrated values than on the extraction, since its three long nets extract at
0.20 to 0.23 fF/um where they cross the dense forwarding logic. The clock adds to the scatter, since the difference between estimated and extracted arrival runs
from +16 to +40 ps across the registers. Setup repair after global route therefore still needs a margin
of about 20 ps on its estimate to land at zero on the extraction.

Check on a second build
-----------------------

Run ``full_pass_4`` built the flow with ``flow/layer_rc.tcl`` and the 20 ps setup margin at global route,
from an empty folder. ``make parasitics-timing`` on its databases (one-corner SS sessions, parasitics read
before and after the constraints) compares the estimate of its globally routed database with the
extraction of its routed one. The endpoint error is taken over the 1,989 endpoints whose extracted slack
is under 100 ps (estimate less extraction; mean, 10th and 90th percentile):

=========================================== ========== ========= ============================
Session                                     Setup WNS  Hold WNS  Endpoint error
=========================================== ========== ========= ============================
``fill.odb`` with ``fill.spef``             +0.6 ps    +13.4 ps
``grt.odb``, platform values                -13.8 ps   +14.8 ps  +11.1 (-1.0, +25.7) ps
``grt.odb``, ``flow/layer_rc.tcl``          -23.7 ps   +16.5 ps  -1.4 (-13.4, +11.9) ps
=========================================== ========== ========= ============================

On a netlist that the fit never saw, the fitted estimate lands within 1.4 ps of the extraction on
average, where the platform's values read 11.1 ps better. The worst endpoint is another matter: the flow
left one input path (``fetch_history[25]`` to ``u_index.ota_index_q[7]``) at -21.6 ps after its repair at
global route, and the extraction reads the whole design at +0.6 ps. That path carries five hold buffers
and ends on a 39 fF net, and its estimate is 24 ps worse than its extraction. The estimate's clock
arrives 24.9 ps late on average (+16.8 to +42.6 ps) against the extraction, so a path's error also
depends on where its two registers sit in the tree.

Not checked
-----------

- The fit rests on one build, and its check on a second. The fast corner was not compared, because the extraction has one set of rules
  and the estimate one set of values for both corners.
- The clock wire of the placement estimate stays on the value of M5, which ``flow/clock_settings.tcl``
  takes after the layer values. Its capacitance then matches the fit (0.177 against 0.178 fF/um) and its
  resistance is 16% under it.
- The spacing rule of the clock trunk and the M2 stubs to the clock pins are not modelled, so the
  estimate's clock arrives 24 ps late on average with the calibrated values.
- Hold was read at SS only.
