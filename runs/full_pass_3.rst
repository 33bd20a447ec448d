Third full pass: a clean build that stopped in the ECO's route
==============================================================

Run ``full_pass_3`` is ``make signoff FLOW=build/flow_e`` started in an empty build folder at commit
``8456760``, at eight threads. make reads its makefile once, so the stages ran as that commit defines
them, while the scripts that a stage reads when it starts came from the tree of that moment: the ECO ran
``flow/eco.tcl`` of commit ``679e9a3`` (the lock and the in-session retry described below), and a
second time, with ``make`` started again, that of commit ``c12c4b5`` (the route in sessions of its own).
The build did not reach a GDS.
Every timing figure rests on the typical-only SRAM model and is an estimate.

================================ ============== ===================== ================ ==========================
Stage                            Setup WNS, SS  Setup TNS, SS         Hold WNS, FF     Other
================================ ============== ===================== ================ ==========================
Synthesis to global route        (as ``full_pass_2``)                                  49,368 cells from synthesis
                                                                                       (Yosys's count); 16:53 to
                                                                                       17:18
Clock tree, before repair        -240.0 ps      -4,164.1 ps           -32.0 ps         identical to full_pass_2
Clock tree, after repair         +0.1 ps        0                     +3.7 ps          2,032 hold buffers
Global route, before repair      -36.5 ps       -706.5 ps             -1.6 ps          constraints read again on
                                                                                       the route's estimates
Global route, after repair       -0.4 ps        -0.4 ps               +4.7 ps          107 hold buffers (79 in
                                                                                       full_pass_2)
Detailed route                                                                          29,015, 7,530, 6,613, 326,
                                                                                       22, 0 markers; 23.4 GB
                                                                                       peak
Routed and extracted, before ECO -43.2 ps       -1,300.0 ps           -2.7 ps          both corners in one session,
                                                                                       parasitics first
ECO repair                                                                              13 repair and 97 hold
                                                                                       buffers, 128 resized (103
                                                                                       by threshold), 834 nets to
                                                                                       reroute
================================ ============== ===================== ================ ==========================

The detailed route was held for 22 minutes while another route ran (two would not fit in memory), and
shared the machine with a CI run at its end; its time is therefore not comparable with full_pass_2's.

The ECO's route
---------------

This ECO locked every unchanged cell around its legalization (so that only new and resized cells
moved). Its route stopped in the first pass::

    [ERROR DRT-1231] Pin u_trainer.g_work\[0\].job_q\[74\]$_DFF_P_/SE does not have access point

The register had neither moved nor changed, and no neighbour within 0.6 um was new, resized or moved
(read on the repaired database against the filled one). Routed again in the same session after that
pin's net lost its wires, the router found 7,222 markers after its first pass, 2,469 and 2,299 after the
next two, and ended after 64 passes at 1,850 (825 shorts, 672 end-of-line keep-outs, 206 metal spacing,
on M2 to M5 mostly). The route was then moved to sessions of its own (``flow/eco_route.tcl``); in a
fresh session the same database showed 1,850 markers from the first half of its first pass on, so the
markers came from the repaired database, not from the retry. That session was stopped, and the lock was
taken out of ``flow/eco.tcl``: the unlocked ECO of ``full_pass_2`` had routed clean. The cause was not
traced.

What was not done: this pass has no GDS, no views, no final reports and no sign-off run. The next
clean build runs the ECO without the lock and with the fresh-session retry.
